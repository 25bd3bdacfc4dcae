package sfb_bench_pkg;

  import sfb_ref_model::*;

  typedef enum int {
    WORD_NONE, WORD_DATA, WORD_SDF, WORD_EDF, WORD_ACK, WORD_NACK, WORD_FCT, WORD_INIT, WORD_READY, WORD_IDLE
  } word_kind_t;

  // a frame waiting to go, or sent and not yet acknowledged
  class outgoing_frame;
    logic [2:0]  vc;
    logic [7:0]  seq;
    logic [31:0] payload[$];
    longint      ready_cycle;
    bit          kind_error;
    int          burst_serial;
    bit          largest;
  endclass

  class served_read;
    int          epoch;
    logic [63:0] data[$];
    logic [1:0]  response[$];
  endclass

  class served_write;
    int          epoch;
    logic [1:0]  response;
  endclass

  // queues between the bench models
  class bench_channels;
    request_frame expect_writes[8][$];
    request_frame expect_reads[8][$];
    request_frame memory_writes[8][$];
    request_frame memory_reads[8][$];
    request_frame purged[8][$];
    served_read   served_reads[8][$];
    served_write  served_writes[8][$];
    axi_burst     far_bursts[$];
    memory_image  far_image;
    memory_image  near_image;
    bit           restart_window;
    bit           restart_pending;
    int           generation;
    int           epoch;
    longint       flush_cycle;

    function new();
      far_image = new(8'h5A);
      near_image = new(8'hA5);
      restart_window = 0;
      restart_pending = 0;
      generation = 0;
      epoch = 0;
      flush_cycle = -1;
    endfunction

    // expectations of the old link may still be met by work in flight; requests accepted since the restart began are not stale
    function void mark_optional();
      if (!restart_pending) generation++;
      for (int vc = 0; vc < 8; vc++) begin
        foreach (expect_writes[vc][index]) begin
          expect_writes[vc][index].optional = 1;
          if (expect_writes[vc][index].generation < generation) expect_writes[vc][index].stale = 1;
        end
        foreach (expect_reads[vc][index]) begin
          expect_reads[vc][index].optional = 1;
          if (expect_reads[vc][index].generation < generation) expect_reads[vc][index].stale = 1;
        end
        foreach (memory_writes[vc][index]) begin
          memory_writes[vc][index].optional = 1;
          memory_writes[vc][index].stale = 1;
        end
        foreach (memory_reads[vc][index]) begin
          memory_reads[vc][index].optional = 1;
          memory_reads[vc][index].stale = 1;
        end
      end
    endfunction

    // entries of the old link go; those accepted while the link restarted stay optional
    function void purge_optional();
      request_frame kept[$];
      for (int vc = 0; vc < 8; vc++) begin
        kept = {};
        foreach (expect_writes[vc][index]) if (!expect_writes[vc][index].stale) kept.push_back(expect_writes[vc][index]);
        foreach (expect_writes[vc][index]) if (expect_writes[vc][index].stale) purged[vc].push_back(expect_writes[vc][index]);
        expect_writes[vc] = kept;
        kept = {};
        foreach (expect_reads[vc][index]) if (!expect_reads[vc][index].stale) kept.push_back(expect_reads[vc][index]);
        foreach (expect_reads[vc][index]) if (expect_reads[vc][index].stale) purged[vc].push_back(expect_reads[vc][index]);
        expect_reads[vc] = kept;
        kept = {};
        foreach (memory_writes[vc][index]) if (!memory_writes[vc][index].stale) kept.push_back(memory_writes[vc][index]);
        memory_writes[vc] = kept;
        kept = {};
        foreach (memory_reads[vc][index]) if (!memory_reads[vc][index].stale) kept.push_back(memory_reads[vc][index]);
        memory_reads[vc] = kept;
      end
    endfunction
  endclass

  // bursts for the traffic models, each in a fresh 4 kB page
  class stimulus;
    logic [31:0] next_page;
    logic [31:0] next_near_page;
    logic [31:0] next_mixed_page;

    function new();
      next_page = 32'h0010_0000;
      next_near_page = 32'h2000_0000;
      next_mixed_page = 32'h0800_0000;
    endfunction

    function logic [31:0] take_page(bit near);
      logic [31:0] page;
      if (near) begin
        page = next_near_page;
        next_near_page += 32'h1000;
      end else begin
        page = next_page;
        next_page += 32'h1000;
      end
      return page;
    endfunction

    function axi_burst make_burst(bit write, logic [3:0] id, int beats, logic [2:0] size, logic [1:0] kind,
                              logic [31:0] address, int strobe_style);
      axi_burst burst;
      logic [7:0] lanes;
      burst = new();
      burst.write = write;
      burst.id = id;
      burst.beats = beats;
      burst.size = size;
      burst.kind = kind;
      burst.address = address;
      burst.lock = $urandom_range(7) == 0;
      burst.cache = 4'($urandom);
      burst.prot = 3'($urandom);
      burst.qos = 4'($urandom);
      burst.data = new[beats];
      burst.strobe = new[beats];
      for (int beat = 0; beat < beats; beat++) begin
        burst.data[beat] = {$urandom, $urandom};
        lanes = burst.lane_mask(beat);
        case (strobe_style)
          0: burst.strobe[beat] = lanes;
          1: burst.strobe[beat] = lanes & 8'($urandom);
          default: burst.strobe[beat] = ($urandom_range(3) == 0) ? lanes : lanes & 8'($urandom) & 8'($urandom);
        endcase
      end
      return burst;
    endfunction

      function axi_burst random_burst(bit write, logic [3:0] id, logic [1:0] kind, int beats, logic [2:0] size, bit near);
      logic [31:0] page;
      logic [31:0] span;
      logic [31:0] offset;
      page = take_page(near);
      if (kind == BURST_WRAP) begin
        span = 32'(beats) << size;
        offset = ($urandom_range(4095) / span) * span + ((32'(beats) << size) > 0 ? (32'($urandom_range(beats - 1)) << size) : 0);
      end else if (kind == BURST_FIXED) begin
        offset = 32'($urandom_range(4000));
        offset = offset & ~((32'd1 << size) - 1);
        if ($urandom_range(3) == 0) offset = offset | 32'($urandom_range((1 << size) - 1));
      end else begin
        span = 32'(beats) << size;
        offset = 32'($urandom_range(int'(4096 - span)));
        if ($urandom_range(2) != 0) offset = offset & ~((32'd1 << size) - 1);
      end
      // error pages are shared, since nothing is written there; mixed pages are written in part, so each is fresh
      if ($urandom_range(15) == 0 && !near) begin
        if ($urandom_range(2) == 0) begin
          page = next_mixed_page;
          next_mixed_page += 32'h1000;
        end else begin
          page = {16'h00F0 | 16'($urandom_range(1)), 4'h0, 12'h000} + {20'($urandom_range(15)), 12'h000};
        end
      end
      return make_burst(write, id, beats, size, kind, page + offset, 2);
    endfunction

    function axi_burst any_burst(bit write, logic [3:0] id, int max_beats, bit near);
      logic [1:0] kind;
      int beats;
      logic [2:0] size;
      kind = 2'($urandom_range(2));
      size = ($urandom_range(2) == 0) ? 3'($urandom_range(2)) : 3'd3;
      case (kind)
        BURST_FIXED: beats = 1 + $urandom_range(15);
        BURST_WRAP:  beats = 2 << $urandom_range(3);
        default:     beats = ($urandom_range(3) == 0) ? 1 + $urandom_range(max_beats - 1) : 1 + $urandom_range(31);
      endcase
      if (beats > max_beats) beats = max_beats;
      if (kind == BURST_WRAP && beats < 2) kind = BURST_INCR;
      return random_burst(write, id, kind, beats, size, near);
    endfunction
  endclass

  bench_channels channels_handle;

  // a restart that the bench starts: tolerant from now until the link runs again after it
  function automatic void expect_restart(bench_channels channel);
    channel.restart_window = 1;
    channel.restart_pending = 1;
    channel.generation++;
  endfunction

  function automatic bench_channels channels();
    if (channels_handle == null) channels_handle = new();
    return channels_handle;
  endfunction

endpackage

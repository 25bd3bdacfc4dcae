module sfb_axi_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  awid,
  input  logic [31:0] awaddr,
  input  logic [7:0]  awlen,
  input  logic [2:0]  awsize,
  input  logic [1:0]  awburst,
  input  logic        awlock,
  input  logic [3:0]  awcache,
  input  logic [2:0]  awprot,
  input  logic [3:0]  awqos,
  input  logic        awvalid,
  output logic        awready,
  input  logic [63:0] wdata,
  input  logic [7:0]  wstrb,
  input  logic        wlast,
  input  logic        wvalid,
  output logic        wready,
  output logic [3:0]  bid,
  output logic [1:0]  bresp,
  output logic        bvalid,
  input  logic        bready,
  input  logic [3:0]  arid,
  input  logic [31:0] araddr,
  input  logic [7:0]  arlen,
  input  logic [2:0]  arsize,
  input  logic [1:0]  arburst,
  input  logic        arlock,
  input  logic [3:0]  arcache,
  input  logic [2:0]  arprot,
  input  logic [3:0]  arqos,
  input  logic        arvalid,
  output logic        arready,
  output logic [3:0]  rid,
  output logic [63:0] rdata,
  output logic [1:0]  rresp,
  output logic        rlast,
  output logic        rvalid,
  input  logic        rready
);

  timeunit 1ns;
  timeprecision 1ps;

  import sfb_pkg::*;
  import sfb_ref_model::*;
  import sfb_bench_pkg::*;

  // settings
  int  ready_percent = 70;
  int  latency_min = 1;
  int  latency_max = 30;
  bit  stall = 0;
  bit  interleave = 1;
  logic [7:0] target_mask = 8'hF0;
  int  read_error_percent = 8;
  int  w_hold_after = -1;
  int  w_hold_cycles = 300;

  int  errors = 0;
  int  writes_done = 0;
  int  reads_done = 0;
  int  interleaved_beats = 0;
  int  read_errors_given = 0;
  int  flushed_beats = 0;
  longint cycle = 0;
  longint clock_count = 0;

  byte_memory    memory;
  bench_channels channel;
  exclusive_monitor monitor;

  class memory_burst;
    axi_burst     shape;
    request_frame expected;
    int           epoch;
    int           beat;
    longint       ready_cycle;
    bit           flushed;
    longint       accept_clock;
    int           strobed_after_flush;
    logic [1:0]   response;
    served_read   record;
    int           vc;
    bit           blocking;
    bit           exclusive;
    bit           exclusive_pass;
    logic [7:0]   strobes[$];
  endclass

  // the write burst that wready was held low in, and the cycle the hold ends
  memory_burst hold_burst;
  longint      w_hold_until;

  // outstanding bursts per vc and per id, for the id rules of the master
  int          vc_outstanding[8];
  logic [3:0]  vc_id[8];
  int          vc_blocking[8];
  int          id_outstanding[2][16];
  logic [2:0]  id_vc[2][16];

  // beats that may still carry strobes after a restart: those already read from the receive buffer
  localparam int FLUSH_DELAY = 8;
  localparam int FLUSH_BEATS = 4;

  memory_burst write_bursts[$];
  memory_burst read_queue[16][$];
  memory_burst response_queue[16][$];
  logic [63:0] w_data[$];
  logic [7:0]  w_strobe[$];
  logic        w_last[$];
  longint      w_clock[$];
  int          r_current;
  int          r_previous;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("BENCH FAIL m_axi memory cycle %0d: %s", cycle, text);
  endfunction

  function automatic int random_between(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic memory_burst accept(bit write, logic [3:0] id, logic [31:0] address, logic [7:0] length,
                                         logic [2:0] size, logic [1:0] kind, logic lock, logic [3:0] cache,
                                         logic [2:0] prot, logic [3:0] qos);
    memory_burst burst;
    burst = new();
    burst.shape = new();
    burst.shape.write = write;
    burst.shape.id = id;
    burst.shape.address = address;
    burst.shape.beats = int'(length) + 1;
    burst.shape.size = size;
    burst.shape.kind = kind;
    burst.shape.lock = lock;
    burst.shape.cache = cache;
    burst.shape.prot = prot;
    burst.shape.qos = qos;
    burst.beat = 0;
    burst.flushed = channel.restart_window;
    burst.accept_clock = clock_count;
    burst.strobed_after_flush = 0;
    burst.epoch = -1;
    burst.response = RESP_OKAY;
    burst.expected = null;
    if (kind == 2'b11) fail($sformatf("%s with reserved burst type", write ? "AW" : "AR"));
    if (size > 3) fail($sformatf("%s of size %0d on a 64-bit bus", write ? "AW" : "AR", size));
    burst.vc = find_frame(write, id, address, length, size, kind, lock, cache, prot, qos, burst.expected);
    if (burst.expected != null) burst.epoch = burst.expected.epoch;
    if (burst.vc >= 0 && !target_mask[burst.vc] && !channel.restart_window)
      fail($sformatf("%s id %0d for a frame on vc %0d, where this end is initiator", write ? "AW" : "AR", id, burst.vc));
    burst.blocking = !write || (burst.expected != null && burst.expected.last);
    burst.exclusive = lock && exclusive_region(address);
    if (burst.exclusive && !write) monitor.reserve(id, address);
    if (burst.vc >= 0) begin
      if (vc_blocking[burst.vc] != 0)
        fail($sformatf("%s id %0d on vc %0d while a read or the last write frame of that vc is outstanding", write ? "AW" : "AR", id, burst.vc));
      if (vc_outstanding[burst.vc] != 0 && vc_id[burst.vc] != id)
        fail($sformatf("%s id %0d on vc %0d while id %0d is outstanding there", write ? "AW" : "AR", id, burst.vc, vc_id[burst.vc]));
      if (id_outstanding[write][id] != 0 && int'(id_vc[write][id]) != burst.vc)
        fail($sformatf("%s id %0d on vc %0d while that id is outstanding on vc %0d", write ? "AW" : "AR", id, burst.vc, id_vc[write][id]));
      vc_outstanding[burst.vc]++;
      vc_id[burst.vc] = id;
      if (burst.blocking) vc_blocking[burst.vc]++;
      id_outstanding[write][id]++;
      id_vc[write][id] = 3'(burst.vc);
    end
    burst.ready_cycle = cycle + random_between(latency_min, latency_max);
    return burst;
  endfunction

  // the request frame behind an address, on whichever vc holds it
  function automatic int find_frame(bit write, logic [3:0] id, logic [31:0] address, logic [7:0] length, logic [2:0] size,
                                    logic [1:0] kind, logic lock, logic [3:0] cache, logic [2:0] prot, logic [3:0] qos,
                                    output request_frame expected);
    request_frame candidate;
    int found;
    int position;
    expected = null;
    found = -1;
    position = 0;
    for (int vc = 0; vc < 8 && found < 0; vc++) begin
      for (int index = 0; index < (write ? channel.memory_writes[vc].size() : channel.memory_reads[vc].size()); index++) begin
        candidate = write ? channel.memory_writes[vc][index] : channel.memory_reads[vc][index];
        if (frame_problem(candidate, id, address, length, size, kind, lock, cache, prot, qos) == "") begin
          found = vc;
          position = index;
          break;
        end
        if (!candidate.optional) break;
      end
    end
    if (found >= 0) begin
      for (int index = 0; index <= position; index++) begin
        if (write) candidate = channel.memory_writes[found].pop_front();
        else candidate = channel.memory_reads[found].pop_front();
      end
      expected = candidate;
      return found;
    end

    // no frame fits: judge against the oldest frame of this id
    for (int vc = 0; vc < 8; vc++) begin
      for (int index = 0; index < (write ? channel.memory_writes[vc].size() : channel.memory_reads[vc].size()); index++) begin
        candidate = write ? channel.memory_writes[vc][index] : channel.memory_reads[vc][index];
        if (candidate.optional) continue;
        if (candidate.id != id) break;
        fail($sformatf("%s id %0d: %s", write ? "AW" : "AR", id, frame_problem(candidate, id, address, length, size, kind, lock, cache, prot, qos)));
        if (write) channel.memory_writes[vc].delete(index);
        else channel.memory_reads[vc].delete(index);
        expected = candidate;
        return vc;
      end
    end
    // or against a frame that differs in its id alone
    for (int vc = 0; vc < 8; vc++) begin
      for (int index = 0; index < (write ? channel.memory_writes[vc].size() : channel.memory_reads[vc].size()); index++) begin
        candidate = write ? channel.memory_writes[vc][index] : channel.memory_reads[vc][index];
        if (candidate.optional) continue;
        if (frame_problem(candidate, candidate.id, address, length, size, kind, lock, cache, prot, qos) != "") break;
        fail($sformatf("%s id %0d: %s", write ? "AW" : "AR", id, frame_problem(candidate, id, address, length, size, kind, lock, cache, prot, qos)));
        if (write) channel.memory_writes[vc].delete(index);
        else channel.memory_reads[vc].delete(index);
        expected = candidate;
        return vc;
      end
    end
    if (!channel.restart_window)
      fail($sformatf("%s id %0d address %08h with no request frame of that id behind it", write ? "AW" : "AR", id, address));
    return -1;
  endfunction

  function automatic string frame_problem(request_frame candidate, logic [3:0] id, logic [31:0] address, logic [7:0] length,
                                          logic [2:0] size, logic [1:0] kind, logic lock, logic [3:0] cache, logic [2:0] prot,
                                          logic [3:0] qos);
    if (candidate.id != id) return $sformatf("id %0d, frame says %0d", id, candidate.id);
    if (candidate.address != address) return $sformatf("address %08h, frame says %08h", address, candidate.address);
    if (candidate.beats != int'(length) + 1) return $sformatf("%0d beats, frame says %0d", int'(length) + 1, candidate.beats);
    if ({candidate.size, candidate.burst, candidate.lock, candidate.cache, candidate.prot, candidate.qos}
        != {size, kind, lock, cache, prot, qos})
      return $sformatf("size %0d burst %0d lock %0d cache %0d prot %0d qos %0d, frame says %0d %0d %0d %0d %0d %0d",
                       size, kind, lock, cache, prot, qos, candidate.size, candidate.burst, candidate.lock,
                       candidate.cache, candidate.prot, candidate.qos);
    return "";
  endfunction

  function automatic void retire(memory_burst burst, bit write);
    if (burst.vc < 0) return;
    vc_outstanding[burst.vc]--;
    if (burst.blocking) vc_blocking[burst.vc]--;
    id_outstanding[write][burst.shape.id]--;
  endfunction

  // w beats are matched to bursts in aw order
  function automatic void take_w_beats();
    memory_burst burst;
    logic [31:0] address;
    bit last_expected;
    while (w_data.size() != 0 && write_bursts.size() != 0) begin
      burst = write_bursts[0];
      last_expected = burst.beat == burst.shape.beats - 1;
      if (w_last[0] != last_expected) fail($sformatf("WLAST %0d on beat %0d of a %0d-beat burst", w_last[0], burst.beat, burst.shape.beats));
      if (channel.restart_window || (channel.flush_cycle >= 0 && burst.accept_clock <= channel.flush_cycle)) burst.flushed = 1;
      if (burst.expected != null && burst.beat < burst.expected.data.size()) begin
        if (w_strobe[0] != burst.expected.strobe[burst.beat] && !(burst.flushed && w_strobe[0] == 8'h00))
          fail($sformatf("W id %0d beat %0d strobe %02h, frame says %02h", burst.shape.id, burst.beat, w_strobe[0], burst.expected.strobe[burst.beat]));
        for (int lane = 0; lane < 8; lane++)
          if (w_strobe[0][lane] && wdata_lane(w_data[0], lane) != wdata_lane(burst.expected.data[burst.beat], lane))
            fail($sformatf("W id %0d beat %0d data %016h, frame says %016h", burst.shape.id, burst.beat, w_data[0], burst.expected.data[burst.beat]));
      end
      check_flushed_beat(burst, w_clock[0], w_strobe[0]);
      address = burst.shape.beat_address(burst.beat);
      if (burst.beat == 0) burst.exclusive_pass = !burst.exclusive || monitor.holds(burst.shape.id, address);
      burst.strobes.push_back(w_strobe[0]);
      burst.response = first_error(burst.response, region_response(address));
      if (burst.exclusive_pass) begin
        memory.write_beat(address, w_data[0], w_strobe[0] & burst.shape.lane_mask(burst.beat));
        if (w_strobe[0] != 0) monitor.written(burst.shape.id, address, burst.exclusive);
      end
      void'(w_data.pop_front());
      void'(w_strobe.pop_front());
      void'(w_last.pop_front());
      void'(w_clock.pop_front());
      burst.beat++;
      if (w_hold_after >= 0 && burst.beat == w_hold_after && hold_burst == null) begin
        hold_burst = burst;
        w_hold_until = cycle + w_hold_cycles;
        w_hold_after = -1;
      end
      if (burst.beat == burst.shape.beats) begin
        if (burst.exclusive && burst.response == RESP_OKAY) burst.response = burst.exclusive_pass ? RESP_EXOKAY : RESP_OKAY;
        void'(write_bursts.pop_front());
        burst.ready_cycle = cycle + random_between(latency_min, latency_max);
        response_queue[burst.shape.id].push_back(burst);
      end
    end
  endfunction

  // after a restart the rest of a burst in flight carries no strobes; beats already on their way may
  function automatic void check_flushed_beat(memory_burst burst, longint beat_clock, logic [7:0] strobe);
    if (channel.flush_cycle < 0 || burst.accept_clock > channel.flush_cycle) return;
    if (beat_clock <= channel.flush_cycle + FLUSH_DELAY) return;
    flushed_beats++;
    if (strobe == 0) return;
    burst.strobed_after_flush++;
    if (burst.strobed_after_flush == FLUSH_BEATS + 1)
      fail($sformatf("W id %0d beat %0d carries strobe %02h %0d cycles after a restart that found the burst in flight",
                     burst.shape.id, burst.beat, strobe, beat_clock - channel.flush_cycle));
  endfunction

  // exclusive reads get EXOKAY, and any beat may fail
  function automatic logic [1:0] read_beat_response(memory_burst burst, logic [31:0] address);
    logic [1:0] response;
    int roll;
    response = region_response(address);
    if (response != RESP_OKAY) return response;
    if (exclusive_region(address)) return burst.shape.lock ? RESP_EXOKAY : RESP_OKAY;
    roll = $urandom_range(99);
    if (roll < read_error_percent) begin
      read_errors_given++;
      return roll[0] ? RESP_DECERR : RESP_SLVERR;
    end
    if (burst.shape.lock) return RESP_EXOKAY;
    return RESP_OKAY;
  endfunction

  function automatic logic [7:0] wdata_lane(logic [63:0] value, int lane);
    return value[8 * lane +: 8];
  endfunction

  function automatic int pick_response();
    int candidates[$];
    for (int id = 0; id < 16; id++)
      if (response_queue[id].size() != 0 && response_queue[id][0].ready_cycle <= cycle) candidates.push_back(id);
    if (candidates.size() == 0) return -1;
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  function automatic int pick_read();
    int candidates[$];
    if (!interleave && r_current >= 0) return r_current;
    for (int id = 0; id < 16; id++)
      if (read_queue[id].size() != 0 && read_queue[id][0].ready_cycle <= cycle) candidates.push_back(id);
    if (candidates.size() == 0) return -1;
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  function automatic void reset_state();
    write_bursts = {};
    for (int id = 0; id < 16; id++) begin
      read_queue[id] = {};
      response_queue[id] = {};
    end
    w_data = {};
    w_strobe = {};
    w_last = {};
    w_clock = {};
    r_current = -1;
    r_previous = -1;
    for (int vc = 0; vc < 8; vc++) begin
      vc_outstanding[vc] = 0;
      vc_blocking[vc] = 0;
    end
    for (int id = 0; id < 16; id++) begin
      id_outstanding[0][id] = 0;
      id_outstanding[1][id] = 0;
    end
  endfunction

  initial begin
    channel = channels();
    memory = new(8'hA5);
    monitor = new();
    hold_burst = null;
    w_hold_until = -1;
    reset_state();
    awready = 0;
    wready = 0;
    arready = 0;
    bvalid = 0;
    bid = 0;
    bresp = 0;
    rvalid = 0;
    rid = 0;
    rdata = 0;
    rresp = 0;
    rlast = 0;
  end

  memory_burst burst;
  served_write written;
  int          pick;
  logic [31:0] beat_start;

  always @(posedge clk) clock_count <= clock_count + 1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_state();
      awready <= 0;
      wready <= 0;
      arready <= 0;
      bvalid <= 0;
      rvalid <= 0;
    end else begin
      cycle <= cycle + 1;

      // handshakes of the cycle that ended
      if (awvalid && awready) write_bursts.push_back(accept(1, awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos));
      if (wvalid && wready) begin
        w_data.push_back(wdata);
        w_strobe.push_back(wstrb);
        w_last.push_back(wlast);
        w_clock.push_back(clock_count);
      end
      take_w_beats();
      if (arvalid && arready) begin
        burst = accept(0, arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos);
        burst.record = new();
        burst.record.epoch = burst.epoch;
        read_queue[arid].push_back(burst);
      end

      if (bvalid && bready) begin
        burst = response_queue[bid].pop_front();
        written = new();
        written.epoch = burst.epoch;
        written.response = burst.response;
        if (burst.vc >= 0) channel.served_writes[burst.vc].push_back(written);
        retire(burst, 1);
        writes_done++;
      end

      if (rvalid && rready) begin
        burst = read_queue[rid][0];
        burst.record.data.push_back(rdata);
        burst.record.response.push_back(rresp);
        burst.beat++;
        if (r_previous >= 0 && r_previous != int'(rid) && !rlast) interleaved_beats++;
        r_previous = int'(rid);
        if (rlast) begin
          void'(read_queue[rid].pop_front());
          if (burst.vc >= 0) channel.served_reads[burst.vc].push_back(burst.record);
          retire(burst, 0);
          reads_done++;
          r_current = -1;
        end
      end

      // b: any id whose oldest response is due
      if (!bvalid || bready) begin
        pick = pick_response();
        bvalid <= 0;
        if (pick >= 0 && $urandom_range(99) < 80) begin
          bvalid <= 1;
          bid <= 4'(pick);
          bresp <= response_queue[pick][0].response;
        end
      end

      // r: beats of different ids interleaved
      if (!rvalid || rready) begin
        rvalid <= 0;
        pick = pick_read();
        if (pick >= 0 && $urandom_range(99) < 85) begin
          burst = read_queue[pick][0];
          beat_start = burst.shape.beat_address(burst.beat);
          rvalid <= 1;
          rid <= 4'(pick);
          rdata <= memory.read_beat(beat_start);
          rresp <= read_beat_response(burst, beat_start);
          rlast <= burst.beat == burst.shape.beats - 1;
          r_current = (burst.beat == burst.shape.beats - 1) ? -1 : pick;
        end
      end

      awready <= !stall && $urandom_range(99) < ready_percent;
      wready <= !stall && cycle >= w_hold_until && $urandom_range(99) < ready_percent;
      arready <= !stall && $urandom_range(99) < ready_percent;
    end
  end

endmodule

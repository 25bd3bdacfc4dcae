module sfb_axi_traffic (
  input  logic        clk,
  input  logic        rst_n,
  output logic [3:0]  awid,
  output logic [31:0] awaddr,
  output logic [7:0]  awlen,
  output logic [2:0]  awsize,
  output logic [1:0]  awburst,
  output logic        awlock,
  output logic [3:0]  awcache,
  output logic [2:0]  awprot,
  output logic [3:0]  awqos,
  output logic        awvalid,
  input  logic        awready,
  output logic [63:0] wdata,
  output logic [7:0]  wstrb,
  output logic        wlast,
  output logic        wvalid,
  input  logic        wready,
  input  logic [3:0]  bid,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [3:0]  arid,
  output logic [31:0] araddr,
  output logic [7:0]  arlen,
  output logic [2:0]  arsize,
  output logic [1:0]  arburst,
  output logic        arlock,
  output logic [3:0]  arcache,
  output logic [2:0]  arprot,
  output logic [3:0]  arqos,
  output logic        arvalid,
  input  logic        arready,
  input  logic [3:0]  rid,
  input  logic [63:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rlast,
  input  logic        rvalid,
  output logic        rready
);

  timeunit 1ns;
  timeprecision 1ps;

  import sfb_pkg::*;
  import sfb_ref_model::*;
  import sfb_bench_pkg::*;

  // settings
  int  valid_percent = 80;
  int  bready_percent = 70;
  int  rready_percent = 70;
  logic [63:0] id_map = 64'h3210_3210_3210_3210;
  logic [7:0]  role = 8'h0F;
  logic [7:0]  role_either = 8'h0F;
  logic [7:0]  role_both = 8'h0F;
  int  w_allowed = -1;
  bit  w_before_aw = 0;

  int  errors = 0;
  int  writes_done = 0;
  int  reads_done = 0;
  int  write_errors = 0;
  int  read_beats_checked = 0;
  int  bytes_checked = 0;
  int  serial = 0;
  int  reads_accepted = 0;
  int  writes_accepted = 0;
  longint cycle = 0;
  longint first_accept_cycle = -1;

  bench_channels channel;
  bit            trace = 0;

  axi_burst write_queue[$];
  axi_burst read_queue[$];
  axi_burst w_queue[$];
  axi_burst outstanding_writes[$];
  axi_burst outstanding_reads[$];
  axi_burst aw_current;
  axi_burst ar_current;
  axi_burst r_burst;
  int       w_beat;
  int       r_beat;
  bit       w_early;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("BENCH FAIL s_axi cycle %0d: %s", cycle, text);
  endfunction

  function automatic bit idle();
    return write_queue.size() == 0 && read_queue.size() == 0 && outstanding_writes.size() == 0
        && outstanding_reads.size() == 0 && aw_current == null && ar_current == null;
  endfunction

  function automatic void push(axi_burst burst);
    serial++;
    burst.serial = serial;
    if (burst.write) write_queue.push_back(burst);
    else read_queue.push_back(burst);
  endfunction

  function automatic logic [2:0] vc_of(logic [3:0] id);
    return id_map[4 * id +: 3];
  endfunction

  // prediction made when the address is accepted
  function automatic void accepted(axi_burst burst);
    request_frame frames[$];
    burst.vc = vc_of(burst.id);
    burst.refused = channel.restart_window ? !role_either[burst.vc] : !role[burst.vc];
    burst.may_refuse = channel.restart_window ? !role_both[burst.vc] : burst.refused;
    burst.restart_seen = channel.restart_window;
    burst.accept_cycle = cycle;
    burst.beats_done = 0;
    if (first_accept_cycle < 0) first_accept_cycle = cycle;
    if (trace) $display("s_axi cycle %0d: accepted %s refused %0d window %0d generation %0d", cycle, burst.text(), burst.refused,
                        channel.restart_window, channel.generation);
    if (burst.write) begin
      burst.expected_bresp = RESP_OKAY;
      if (burst.refused) burst.expected_bresp = RESP_SLVERR;
      else for (int beat = 0; beat < burst.beats; beat++)
        burst.expected_bresp = first_error(burst.expected_bresp, region_response(burst.beat_address(beat)));
      if (!burst.refused) channel.far_image.hold_burst(burst);
    end else begin
      channel.far_image.snapshot(burst);
    end
    if (!burst.refused) begin
      split_burst(burst, frames);
      foreach (frames[index]) begin
        frames[index].optional = channel.restart_window;
        frames[index].generation = channel.generation;
        frames[index].epoch = channel.epoch;
        if (burst.write) channel.expect_writes[burst.vc].push_back(frames[index]);
        else channel.expect_reads[burst.vc].push_back(frames[index]);
      end
    end
  endfunction

  function automatic void check_b(logic [3:0] id, logic [1:0] response);
    axi_burst burst;
    bit ok;
    if (outstanding_writes.size() == 0) begin
      fail($sformatf("B id %0d with no write outstanding", id));
      return;
    end
    burst = outstanding_writes.pop_front();
    if (id != burst.id) fail($sformatf("B id %0d, oldest write is %s (B returns in AW order)", id, burst.text()));
    if (burst.beats_done != burst.beats) fail($sformatf("B for %s after %0d of its W beats", burst.text(), burst.beats_done));
    if (burst.forced_response >= 0) burst.expected_bresp = 2'(burst.forced_response);
    ok = response == burst.expected_bresp || (burst.restart_seen && !burst.refused && response == RESP_SLVERR);
    if (!ok) fail($sformatf("BRESP %0d for %s, expected %0d", response, burst.text(), burst.expected_bresp));
    burst.done = 1;
    burst.outcome = response;
    if (!burst.refused) begin
      if (burst.lock && exclusive_region(burst.address) && response == RESP_OKAY) channel.far_image.finish_burst(burst, 0, 0);
      // a page that answers SLVERR anyway cannot show whether a restart cut the write
      else if (burst.restart_seen && response == RESP_SLVERR) channel.far_image.finish_burst(burst, 0, 1);
      else if (burst.restart_seen && response != burst.expected_bresp) channel.far_image.finish_burst(burst, 0, 1);
      else channel.far_image.finish_burst(burst, 1, 0);
    end
    if (trace) $display("s_axi cycle %0d: B %0d for %s", cycle, response, burst.text());
    if (response != RESP_OKAY) write_errors++;
    writes_done++;
  endfunction

  function automatic void check_r(logic [3:0] id, logic [63:0] data, logic [1:0] response, logic last);
    axi_burst burst;
    logic [1:0] expected;
    logic [31:0] address;
    int index;

    // bursts return whole and in AR order over all ids, except that a refused burst can pass older bursts of
    // other ids. The search stops at the oldest burst of this id, so every older one left belongs to another id.
    if (r_burst == null) begin
      index = -1;
      foreach (outstanding_reads[position]) if (index < 0 && outstanding_reads[position].id == id) index = position;
      if (index < 0) begin
        fail($sformatf("R id %0d with no read of that id outstanding", id));
        return;
      end
      burst = outstanding_reads[index];
      if (index > 0 && !burst.may_refuse)
        fail($sformatf("R id %0d beat 0 of %s, oldest read is %s (bursts return whole and in AR order)", id, burst.text(),
                       outstanding_reads[0].text()));
      r_burst = burst;
    end else begin
      burst = r_burst;
      if (id != burst.id) fail($sformatf("R id %0d beat %0d inside %s (bursts return whole)", id, r_beat, burst.text()));
    end
    address = burst.beat_address(r_beat);
    expected = burst.refused ? RESP_SLVERR : read_response(address, burst.lock);
    if (response != expected && !(burst.restart_seen && response == RESP_SLVERR))
      fail($sformatf("RRESP %0d on beat %0d of %s, expected %0d", response, r_beat, burst.text(), expected));
    if (last != (r_beat == burst.beats - 1)) fail($sformatf("RLAST %0d on beat %0d of %s", last, r_beat, burst.text()));
    burst.outcome = first_error(burst.outcome, response);
    burst.outcome_data.push_back(data);
    if (response == expected && (expected == RESP_OKAY || expected == RESP_EXOKAY)) begin
      read_beats_checked++;
      for (int lane = 0; lane < 8; lane++) begin
        if (channel.far_image.still_checkable(burst, r_beat, lane)) begin
          bytes_checked++;
          if (data[8 * lane +: 8] != burst.expected_byte[8 * r_beat + lane])
            fail($sformatf("RDATA byte %0d of beat %0d (address %08h) of %s is %02h, expected %02h", lane, r_beat,
                           {address[31:3], 3'b000} + 32'(lane), burst.text(), data[8 * lane +: 8], burst.expected_byte[8 * r_beat + lane]));
        end
      end
    end
    r_beat++;
    if (r_beat == burst.beats || last) begin
      foreach (outstanding_reads[position]) begin
        if (outstanding_reads[position] == burst) begin
          outstanding_reads.delete(position);
          break;
        end
      end
      burst.done = 1;
      r_burst = null;
      r_beat = 0;
      reads_done++;
    end
  endfunction

  // a reset of the axi4 ports loses every transaction in flight
  function automatic void reset_ports();
    foreach (outstanding_writes[index]) if (!outstanding_writes[index].refused) channel.far_image.finish_burst(outstanding_writes[index], 0, 1);
    outstanding_writes = {};
    outstanding_reads = {};
    w_queue = {};
    aw_current = null;
    ar_current = null;
    r_burst = null;
    w_beat = 0;
    r_beat = 0;
    w_early = 0;
  endfunction

  initial begin
    channel = channels();
    trace = $test$plusargs("trace");
    aw_current = null;
    ar_current = null;
    r_burst = null;
    w_beat = 0;
    r_beat = 0;
    w_early = 0;
    awvalid = 0;
    wvalid = 0;
    arvalid = 0;
    bready = 0;
    rready = 0;
    awid = 0;
    awaddr = 0;
    awlen = 0;
    awsize = 0;
    awburst = 0;
    awlock = 0;
    awcache = 0;
    awprot = 0;
    awqos = 0;
    wdata = 0;
    wstrb = 0;
    wlast = 0;
    arid = 0;
    araddr = 0;
    arlen = 0;
    arsize = 0;
    arburst = 0;
    arlock = 0;
    arcache = 0;
    arprot = 0;
    arqos = 0;
  end

  axi_burst burst;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_ports();
      awvalid <= 0;
      wvalid <= 0;
      arvalid <= 0;
      bready <= 0;
      rready <= 0;
    end else begin
      cycle <= cycle + 1;
      if (channel.restart_window) begin
        foreach (outstanding_writes[index]) outstanding_writes[index].restart_seen = 1;
        foreach (outstanding_reads[index]) begin
          outstanding_reads[index].restart_seen = 1;
          // a read not yet sent is judged under the mask that the restart makes active
          if (!outstanding_reads[index].sent && !role[outstanding_reads[index].vc]) outstanding_reads[index].may_refuse = 1;
        end
      end

      // handshakes of the cycle that ended
      if (awvalid && awready) begin
        accepted(aw_current);
        writes_accepted++;
        outstanding_writes.push_back(aw_current);
        if (!w_early) w_queue.push_back(aw_current);
        w_early = 0;
        aw_current = null;
      end
      if (wvalid && wready) begin
        w_queue[0].beats_done++;
        w_beat++;
        if (w_beat == w_queue[0].beats) begin
          void'(w_queue.pop_front());
          w_beat = 0;
        end
      end
      if (arvalid && arready) begin
        accepted(ar_current);
        reads_accepted++;
        outstanding_reads.push_back(ar_current);
        ar_current = null;
      end
      if (bvalid && bready) check_b(bid, bresp);
      if (rvalid && rready) check_r(rid, rdata, rresp, rlast);

      // address channels: hold a burst until it is taken
      if (aw_current == null && write_queue.size() != 0 && $urandom_range(99) < valid_percent) begin
        aw_current = write_queue.pop_front();

        // its w beats may then go ahead of the address, as AXI4 allows
        w_early = w_before_aw && w_queue.size() == 0;
        if (w_early) w_queue.push_back(aw_current);
      end
      awvalid <= aw_current != null;
      if (aw_current != null) begin
        awid <= aw_current.id;
        awaddr <= aw_current.address;
        awlen <= 8'(aw_current.beats - 1);
        awsize <= aw_current.size;
        awburst <= aw_current.kind;
        awlock <= aw_current.lock;
        awcache <= aw_current.cache;
        awprot <= aw_current.prot;
        awqos <= aw_current.qos;
      end
      if (ar_current == null && read_queue.size() != 0 && $urandom_range(99) < valid_percent) ar_current = read_queue.pop_front();
      arvalid <= ar_current != null;
      if (ar_current != null) begin
        arid <= ar_current.id;
        araddr <= ar_current.address;
        arlen <= 8'(ar_current.beats - 1);
        arsize <= ar_current.size;
        arburst <= ar_current.kind;
        arlock <= ar_current.lock;
        arcache <= ar_current.cache;
        arprot <= ar_current.prot;
        arqos <= ar_current.qos;
      end

      // w: beats of accepted bursts in order
      if (!wvalid || wready) begin
        wvalid <= 0;
        if (w_queue.size() != 0 && w_allowed != 0 && $urandom_range(99) < valid_percent) begin
          if (w_allowed > 0) w_allowed--;
          wvalid <= 1;
          wdata <= w_queue[0].data[w_beat];
          wstrb <= w_queue[0].strobe[w_beat];
          wlast <= w_beat == w_queue[0].beats - 1;
        end
      end

      bready <= $urandom_range(99) < bready_percent;
      rready <= $urandom_range(99) < rready_percent;
    end
  end

endmodule

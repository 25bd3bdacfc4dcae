module sfb_bridge_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sfb_pkg::*;
  import sfb_ref_model::*;
  import sfb_bench_pkg::*;

  localparam logic [7:0] REG_CTRL    = 8'h00;
  localparam logic [7:0] REG_STATUS  = 8'h04;
  localparam logic [7:0] REG_ROLE    = 8'h08;
  localparam logic [7:0] REG_TIMEOUT = 8'h0C;
  localparam logic [7:0] REG_IDMAP0  = 8'h10;
  localparam logic [7:0] REG_IDMAP1  = 8'h14;
  localparam logic [7:0] REG_QOS     = 8'h20;
  localparam logic [7:0] REG_COUNT   = 8'h40;

  // clocks and resets
  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;
  real  period_ns = 7.142;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.142;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #20 reg_clk = ~reg_clk;
  end

  // dut ports
  logic [7:0]  scan_out;
  logic [63:0] lrx_data;
  logic [7:0]  lrx_flag;
  logic        lrx_valid;
  logic [63:0] ltx_data;
  logic [7:0]  ltx_flag;
  logic        ltx_valid;
  logic        ltx_ready;

  logic [3:0]  s_awid;
  logic [31:0] s_awaddr;
  logic [7:0]  s_awlen;
  logic [2:0]  s_awsize;
  logic [1:0]  s_awburst;
  logic        s_awlock;
  logic [3:0]  s_awcache;
  logic [2:0]  s_awprot;
  logic [3:0]  s_awqos;
  logic        s_awvalid;
  logic        s_awready;
  logic [63:0] s_wdata;
  logic [7:0]  s_wstrb;
  logic        s_wlast;
  logic        s_wvalid;
  logic        s_wready;
  logic [3:0]  s_bid;
  logic [1:0]  s_bresp;
  logic        s_bvalid;
  logic        s_bready;
  logic [3:0]  s_arid;
  logic [31:0] s_araddr;
  logic [7:0]  s_arlen;
  logic [2:0]  s_arsize;
  logic [1:0]  s_arburst;
  logic        s_arlock;
  logic [3:0]  s_arcache;
  logic [2:0]  s_arprot;
  logic [3:0]  s_arqos;
  logic        s_arvalid;
  logic        s_arready;
  logic [3:0]  s_rid;
  logic [63:0] s_rdata;
  logic [1:0]  s_rresp;
  logic        s_rlast;
  logic        s_rvalid;
  logic        s_rready;

  logic [3:0]  m_awid;
  logic [31:0] m_awaddr;
  logic [7:0]  m_awlen;
  logic [2:0]  m_awsize;
  logic [1:0]  m_awburst;
  logic        m_awlock;
  logic [3:0]  m_awcache;
  logic [2:0]  m_awprot;
  logic [3:0]  m_awqos;
  logic        m_awvalid;
  logic        m_awready;
  logic [63:0] m_wdata;
  logic [7:0]  m_wstrb;
  logic        m_wlast;
  logic        m_wvalid;
  logic        m_wready;
  logic [3:0]  m_bid;
  logic [1:0]  m_bresp;
  logic        m_bvalid;
  logic        m_bready;
  logic [3:0]  m_arid;
  logic [31:0] m_araddr;
  logic [7:0]  m_arlen;
  logic [2:0]  m_arsize;
  logic [1:0]  m_arburst;
  logic        m_arlock;
  logic [3:0]  m_arcache;
  logic [2:0]  m_arprot;
  logic [3:0]  m_arqos;
  logic        m_arvalid;
  logic        m_arready;
  logic [3:0]  m_rid;
  logic [63:0] m_rdata;
  logic [1:0]  m_rresp;
  logic        m_rlast;
  logic        m_rvalid;
  logic        m_rready;

  logic        reg_req = 0;
  logic        reg_ack;
  logic        reg_we = 0;
  logic [7:0]  reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic [31:0] reg_rdata;

  sfb_bridge dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .lrx_data       (lrx_data),
    .lrx_flag       (lrx_flag),
    .lrx_valid      (lrx_valid),
    .s_axi_awid     (s_awid),
    .s_axi_awaddr   (s_awaddr),
    .s_axi_awlen    (s_awlen),
    .s_axi_awsize   (s_awsize),
    .s_axi_awburst  (s_awburst),
    .s_axi_awlock   (s_awlock),
    .s_axi_awcache  (s_awcache),
    .s_axi_awprot   (s_awprot),
    .s_axi_awqos    (s_awqos),
    .s_axi_awvalid  (s_awvalid),
    .s_axi_awready  (s_awready),
    .s_axi_wdata    (s_wdata),
    .s_axi_wstrb    (s_wstrb),
    .s_axi_wlast    (s_wlast),
    .s_axi_wvalid   (s_wvalid),
    .s_axi_wready   (s_wready),
    .s_axi_bid      (s_bid),
    .s_axi_bresp    (s_bresp),
    .s_axi_bvalid   (s_bvalid),
    .s_axi_bready   (s_bready),
    .s_axi_arid     (s_arid),
    .s_axi_araddr   (s_araddr),
    .s_axi_arlen    (s_arlen),
    .s_axi_arsize   (s_arsize),
    .s_axi_arburst  (s_arburst),
    .s_axi_arlock   (s_arlock),
    .s_axi_arcache  (s_arcache),
    .s_axi_arprot   (s_arprot),
    .s_axi_arqos    (s_arqos),
    .s_axi_arvalid  (s_arvalid),
    .s_axi_arready  (s_arready),
    .s_axi_rid      (s_rid),
    .s_axi_rdata    (s_rdata),
    .s_axi_rresp    (s_rresp),
    .s_axi_rlast    (s_rlast),
    .s_axi_rvalid   (s_rvalid),
    .s_axi_rready   (s_rready),
    .ltx_data       (ltx_data),
    .ltx_flag       (ltx_flag),
    .ltx_valid      (ltx_valid),
    .ltx_ready      (ltx_ready),
    .m_axi_awid     (m_awid),
    .m_axi_awaddr   (m_awaddr),
    .m_axi_awlen    (m_awlen),
    .m_axi_awsize   (m_awsize),
    .m_axi_awburst  (m_awburst),
    .m_axi_awlock   (m_awlock),
    .m_axi_awcache  (m_awcache),
    .m_axi_awprot   (m_awprot),
    .m_axi_awqos    (m_awqos),
    .m_axi_awvalid  (m_awvalid),
    .m_axi_awready  (m_awready),
    .m_axi_wdata    (m_wdata),
    .m_axi_wstrb    (m_wstrb),
    .m_axi_wlast    (m_wlast),
    .m_axi_wvalid   (m_wvalid),
    .m_axi_wready   (m_wready),
    .m_axi_bid      (m_bid),
    .m_axi_bresp    (m_bresp),
    .m_axi_bvalid   (m_bvalid),
    .m_axi_bready   (m_bready),
    .m_axi_arid     (m_arid),
    .m_axi_araddr   (m_araddr),
    .m_axi_arlen    (m_arlen),
    .m_axi_arsize   (m_arsize),
    .m_axi_arburst  (m_arburst),
    .m_axi_arlock   (m_arlock),
    .m_axi_arcache  (m_arcache),
    .m_axi_arprot   (m_arprot),
    .m_axi_arqos    (m_arqos),
    .m_axi_arvalid  (m_arvalid),
    .m_axi_arready  (m_arready),
    .m_axi_rid      (m_rid),
    .m_axi_rdata    (m_rdata),
    .m_axi_rresp    (m_rresp),
    .m_axi_rlast    (m_rlast),
    .m_axi_rvalid   (m_rvalid),
    .m_axi_rready   (m_rready),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  sfb_far_end far (
    .clk       (clk),
    .ltx_data  (ltx_data),
    .ltx_flag  (ltx_flag),
    .ltx_valid (ltx_valid),
    .ltx_ready (ltx_ready),
    .lrx_data  (lrx_data),
    .lrx_flag  (lrx_flag),
    .lrx_valid (lrx_valid)
  );

  sfb_axi_traffic traffic (
    .clk     (clk),
    .rst_n   (rst_n),
    .awid    (s_awid),
    .awaddr  (s_awaddr),
    .awlen   (s_awlen),
    .awsize  (s_awsize),
    .awburst (s_awburst),
    .awlock  (s_awlock),
    .awcache (s_awcache),
    .awprot  (s_awprot),
    .awqos   (s_awqos),
    .awvalid (s_awvalid),
    .awready (s_awready),
    .wdata   (s_wdata),
    .wstrb   (s_wstrb),
    .wlast   (s_wlast),
    .wvalid  (s_wvalid),
    .wready  (s_wready),
    .bid     (s_bid),
    .bresp   (s_bresp),
    .bvalid  (s_bvalid),
    .bready  (s_bready),
    .arid    (s_arid),
    .araddr  (s_araddr),
    .arlen   (s_arlen),
    .arsize  (s_arsize),
    .arburst (s_arburst),
    .arlock  (s_arlock),
    .arcache (s_arcache),
    .arprot  (s_arprot),
    .arqos   (s_arqos),
    .arvalid (s_arvalid),
    .arready (s_arready),
    .rid     (s_rid),
    .rdata   (s_rdata),
    .rresp   (s_rresp),
    .rlast   (s_rlast),
    .rvalid  (s_rvalid),
    .rready  (s_rready)
  );

  sfb_axi_memory memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .awid    (m_awid),
    .awaddr  (m_awaddr),
    .awlen   (m_awlen),
    .awsize  (m_awsize),
    .awburst (m_awburst),
    .awlock  (m_awlock),
    .awcache (m_awcache),
    .awprot  (m_awprot),
    .awqos   (m_awqos),
    .awvalid (m_awvalid),
    .awready (m_awready),
    .wdata   (m_wdata),
    .wstrb   (m_wstrb),
    .wlast   (m_wlast),
    .wvalid  (m_wvalid),
    .wready  (m_wready),
    .bid     (m_bid),
    .bresp   (m_bresp),
    .bvalid  (m_bvalid),
    .bready  (m_bready),
    .arid    (m_arid),
    .araddr  (m_araddr),
    .arlen   (m_arlen),
    .arsize  (m_arsize),
    .arburst (m_arburst),
    .arlock  (m_arlock),
    .arcache (m_arcache),
    .arprot  (m_arprot),
    .arqos   (m_arqos),
    .arvalid (m_arvalid),
    .arready (m_arready),
    .rid     (m_rid),
    .rdata   (m_rdata),
    .rresp   (m_rresp),
    .rlast   (m_rlast),
    .rvalid  (m_rvalid),
    .rready  (m_rready)
  );

  sfb_port_checker port_check (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .scan_out      (scan_out),
    .s_axi_awready (s_awready),
    .s_axi_wready  (s_wready),
    .s_axi_arready (s_arready),
    .s_axi_bid     (s_bid),
    .s_axi_bresp   (s_bresp),
    .s_axi_bvalid  (s_bvalid),
    .s_axi_bready  (s_bready),
    .s_axi_rid     (s_rid),
    .s_axi_rdata   (s_rdata),
    .s_axi_rresp   (s_rresp),
    .s_axi_rlast   (s_rlast),
    .s_axi_rvalid  (s_rvalid),
    .s_axi_rready  (s_rready),
    .ltx_data      (ltx_data),
    .ltx_flag      (ltx_flag),
    .ltx_valid     (ltx_valid),
    .ltx_ready     (ltx_ready),
    .m_axi_aw      ({m_awid, m_awaddr, m_awlen, m_awsize, m_awburst, m_awlock, m_awcache, m_awprot, m_awqos}),
    .m_axi_awvalid (m_awvalid),
    .m_axi_awready (m_awready),
    .m_axi_w       ({m_wdata, m_wstrb, m_wlast}),
    .m_axi_wvalid  (m_wvalid),
    .m_axi_wready  (m_wready),
    .m_axi_bready  (m_bready),
    .m_axi_ar      ({m_arid, m_araddr, m_arlen, m_arsize, m_arburst, m_arlock, m_arcache, m_arprot, m_arqos}),
    .m_axi_arvalid (m_arvalid),
    .m_axi_arready (m_arready),
    .m_axi_rready  (m_rready),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  // run state
  string  test_name;
  int     seed;
  int     errors = 0;
  bit     finished = 0;
  longint cycle = 0;
  longint cycle_limit = 200000;
  bench_channels channel;
  stimulus     stimuli;
  axi_burst written[$];
  logic [31:0] register_expected[logic [7:0]];
  int     counter_base_read[EVENTS];
  int     counter_base_model[EVENTS];
  int     unknown_tags_sent = 0;
  logic [7:0] dut_role = 8'h0F;

  always @(posedge clk) cycle <= cycle + 1;

  int m_reads_issued = 0;
  always @(posedge clk) if (m_arvalid && m_arready) m_reads_issued++;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endfunction

  // watchdog
  initial begin
    forever begin
      @(posedge clk);
      if (cycle > cycle_limit) begin
        $display("BENCH FAIL watchdog: run %s still going after %0d cycles", test_name, cycle_limit);
        report_state();
        errors++;
        finished = 1;
        $finish;
      end
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // register port

  // register accesses go through one process, so the port sees one four-phase handshake at a time
  bit          job_write;
  logic [7:0]  job_address;
  logic [31:0] job_data;
  logic [31:0] job_read_data;
  bit          job_acked;
  int          job_ack_flood;
  int          job_ticket = 0;
  int          job_done = 0;

  initial begin
    int waited;
    forever begin
      wait (job_ticket != job_done);
      @(posedge reg_clk);
      reg_we <= job_write;
      reg_addr <= job_address;
      reg_wdata <= job_data;
      reg_req <= 1;
      waited = 0;
      job_acked = 0;
      while (waited < 400) begin
        @(posedge reg_clk);
        waited++;
        if (reg_ack) begin
          job_acked = 1;
          job_ack_flood = far.flood_words;
          break;
        end
      end
      job_read_data = reg_rdata;
      reg_req <= 0;
      if (!job_acked) fail($sformatf("no reg_ack for %s of address %02h", job_write ? "write" : "read", job_address));
      waited = 0;
      while (job_acked && reg_ack && waited < 400) begin
        @(posedge reg_clk);
        waited++;
      end
      if (reg_ack) fail("reg_ack never fell");
      job_done = job_ticket;
    end
  end

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit acked);
    job_write = write;
    job_address = address;
    job_data = data;
    job_ticket++;
    wait (job_done == job_ticket);
    read_data = job_read_data;
    acked = job_acked;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit acked;
    // the write takes effect in the core at some cycle before its acknowledge
    if (address == REG_TIMEOUT) begin
      far.timer_write_begin();
      far.dut_timeout = int'(data[15:0]);
    end
    if (address == REG_CTRL && data[0]) far.timer_restart_open = 1;
    reg_access(1, address, data, ignored, acked);
    if (address == REG_TIMEOUT) far.timer_write_end();
    note_write(address, data);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    bit acked;
    reg_access(0, address, 32'h0, data, acked);
  endtask

  function automatic logic [31:0] register_mask(logic [7:0] address);
    if (address == REG_ROLE) return 32'h0000_00FF;
    if (address == REG_TIMEOUT) return 32'h0000_FFFF;
    if (address == REG_IDMAP0 || address == REG_IDMAP1) return 32'h7777_7777;
    if (address >= REG_QOS && address < REG_QOS + 32 && address[1:0] == 0) return 32'h0000_FF03;
    return 32'h0;
  endfunction

  function automatic void note_write(logic [7:0] address, logic [31:0] data);
    if (register_mask(address) != 0) register_expected[address] = data & register_mask(address);
    if (address == REG_IDMAP0) traffic.id_map[31:0] = data & 32'h7777_7777;
    if (address == REG_IDMAP1) traffic.id_map[63:32] = data & 32'h7777_7777;
    if (address == REG_TIMEOUT) begin
      far.own_timeout = 3000;
      far.dut_timeout = int'(data[15:0]);
    end
  endfunction

  function automatic void expect_reset_registers();
    register_expected.delete();
    register_expected[REG_ROLE] = 32'h0F;
    register_expected[REG_TIMEOUT] = 32'h0400;
    register_expected[REG_IDMAP0] = 32'h3210_3210;
    register_expected[REG_IDMAP1] = 32'h3210_3210;
    for (int vc = 0; vc < 8; vc++) register_expected[REG_QOS + 8'(4 * vc)] = 0;
    traffic.id_map = 64'h3210_3210_3210_3210;
    far.dut_timeout = 32'h400;
  endfunction

  task automatic do_check_registers(string when);
    logic [31:0] value;
    foreach (register_expected[address]) begin
      reg_read(address, value);
      if (value != register_expected[address])
        fail($sformatf("%s: register %02h reads %08h, expected %08h", when, address, value, register_expected[address]));
    end
  endtask

  // event counters against the models, from a baseline taken while the link was quiet
  function automatic int model_counter(int index);
    case (index)
      EV_NACK_SENT:   return far.dut_nacks_seen;
      EV_NACK_RECV:   return far.nacks_delivered;
      EV_TIMEOUT:     return far.timeouts;
      EV_UNKNOWN_TAG: return unknown_tags_sent;
      default:        return int'(far.dut_rx.events[index]);
    endcase
  endfunction

  task automatic read_counters(output int values[EVENTS]);
    logic [31:0] value;
    for (int index = 0; index < EVENTS; index++) begin
      reg_read(REG_COUNT + 8'(4 * index), value);
      if (value[31:16] != 0) fail($sformatf("COUNT%0d reads %08h, bits 31:16 set", index, value));
      values[index] = int'(value[15:0]);
    end
  endtask

  task automatic do_counter_baseline();
    int values[EVENTS];
    read_counters(values);
    for (int index = 0; index < EVENTS; index++) begin
      counter_base_read[index] = values[index];
      counter_base_model[index] = model_counter(index);
    end
  endtask

  // the framing counter is held to a range, since how many words of a broken frame count is left open
  task automatic do_check_counters(string when, int framing_floor);
    int values[EVENTS];
    int seen;
    int expected;
    read_counters(values);
    for (int index = 0; index < EVENTS; index++) begin
      seen = values[index] - counter_base_read[index];
      expected = model_counter(index) - counter_base_model[index];
      if (index == EV_RX_FRAMING) begin
        if (seen < framing_floor || seen > expected)
          fail($sformatf("%s: COUNT4 (framing) advanced by %0d, expected %0d to %0d", when, seen, framing_floor, expected));
      end else if (seen != expected) begin
        fail($sformatf("%s: COUNT%0d advanced by %0d, expected %0d", when, index, seen, expected));
      end
      counter_base_read[index] = values[index];
      counter_base_model[index] = model_counter(index);
    end
    $display("counters %s, cycle %0d: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", when, cycle, values[0], values[1],
             values[2], values[3], values[4], values[5], values[6], values[7], values[8], values[9], values[10], values[11]);
  endtask

  // COUNT9 alone, against the far end's timer model
  task automatic check_timeout_counter(string when);
    logic [31:0] value;
    int seen;
    int expected;
    reg_read(REG_COUNT + 8'(4 * EV_TIMEOUT), value);
    seen = int'(value[15:0]) - counter_base_read[EV_TIMEOUT];
    expected = model_counter(EV_TIMEOUT) - counter_base_model[EV_TIMEOUT];
    if (seen != expected) fail($sformatf("%s: COUNT9 advanced by %0d, expected %0d", when, seen, expected));
    $display("COUNT9 %s, cycle %0d: %0d", when, cycle, value[15:0]);
    counter_base_read[EV_TIMEOUT] = int'(value[15:0]);
    counter_base_model[EV_TIMEOUT] = model_counter(EV_TIMEOUT);
  endtask

  // stimulus

  function automatic void send(axi_burst burst);
    traffic.push(burst);
    if (burst.write) written.push_back(burst);
  endfunction

  // a read of the same bytes as an earlier write, once its B has come back
  function automatic void read_back(int count);
    axi_burst source;
    axi_burst read;
    for (int index = 0; index < count && written.size() != 0; index++) begin
      source = written.pop_front();
      read = stimuli.make_burst(0, 4'($urandom_range(15)), source.beats, source.size, source.kind, source.address, 0);
      traffic.push(read);
    end
  endfunction

  // the far end's channels are those where the dut is target
  function automatic int far_vc(int index);
    int found;
    found = 0;
    for (int vc = 0; vc < 8; vc++) begin
      if (!dut_role[vc]) begin
        if (found == index % 4) return vc;
        found++;
      end
    end
    return 4 + index % 4;
  endfunction

  // the far end's own id map takes id v to vc v
  function automatic void far_send(axi_burst burst, int index);
    burst.vc = 3'(far_vc(index));
    burst.id = 4'(burst.vc);
    channel.far_bursts.push_back(burst);
  endfunction

  function automatic bit quiet();
    return traffic.idle() && far.far_idle() && !channel.restart_window;
  endfunction

  task automatic do_wait_quiet(int limit);
    int waited;
    waited = 0;
    while (!quiet() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!quiet()) begin
      fail($sformatf("traffic still outstanding after %0d cycles", limit));
      report_state();
    end
    wait_cycles(80);
  endtask

  task automatic do_wait_link(int limit);
    int waited;
    waited = 0;
    while (!(far.far_rx.state == STATE_RUN && far.dut_rx.state == STATE_RUN && !channel.restart_window) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("link not running after %0d cycles", limit));
    wait_cycles(40);
  endtask

  function automatic void report_state();
    $display("state: far link %0d dut model %0d, traffic writes %0d reads %0d queued %0d/%0d outstanding %0d/%0d, far idle %0d, restart window %0d",
             far.far_rx.state, far.dut_rx.state, traffic.writes_done, traffic.reads_done, traffic.write_queue.size(),
             traffic.read_queue.size(), traffic.outstanding_writes.size(), traffic.outstanding_reads.size(),
             far.far_idle(), channel.restart_window);
    $display("state: far sent %0d received %0d unacked %0d, dut next seq %0d ack point %0d, far bursts %0d",
             far.frames_sent, far.frames_received, far.unacked.size(), far.dut_next_seq, far.dut_ack_point, channel.far_bursts.size());
  endfunction

  task automatic reset_core(int low_cycles, bit at_once = 0);
    expect_restart(channel);
    if (!at_once) @(negedge clk);
    rst_n = 0;
    far.forget_link_words();
    far.dut_core_reset(0);
    wait_cycles(low_cycles);
    @(negedge clk);
    rst_n = 1;
    far.dut_core_reset(1);
    expect_reset_registers();
  endtask

  task automatic set_role(logic [7:0] mask);
    traffic.role_either = traffic.role | mask;
    traffic.role_both = traffic.role & mask;
    dut_role = mask;
    traffic.role = mask;
    memory.target_mask = ~mask;
    far.mask_setting = ~mask;
  endtask

  // random traffic both ways for a number of cycles
  task automatic do_mixed_traffic(int cycles, int max_beats, bit far_traffic);
    int stop;
    stop = int'(cycle) + cycles;
    while (int'(cycle) < stop) begin
      if (traffic.write_queue.size() < 3) send(stimuli.any_burst(1, 4'($urandom_range(15)), max_beats, 0));
      if (traffic.read_queue.size() < 2) begin
        if ($urandom_range(1) == 0) read_back(1);
        else traffic.push(stimuli.any_burst(0, 4'($urandom_range(15)), max_beats, 0));
      end
      if (far_traffic && channel.far_bursts.size() < 2) begin
        far_send(stimuli.any_burst($urandom_range(1), 4'd0, max_beats, 1), $urandom_range(3));
      end
      wait_cycles(20 + $urandom_range(40));
    end
  endtask


  // long tasks run in one process, so each is built once
  typedef enum int {JOB_QUIET, JOB_LINK, JOB_REGISTERS, JOB_BASELINE, JOB_COUNTERS, JOB_TRAFFIC, JOB_INJECT} job_kind_t;
  job_kind_t  service_kind;
  string      service_text;
  int         service_argument[4];
  word_kind_t service_word;
  int         service_ticket = 0;
  int         service_done = 0;

  task automatic run_job(job_kind_t kind, string text, int first = 0, int second = 0, int third = 0, int fourth = 0,
                         word_kind_t word = WORD_NONE);
    service_kind = kind;
    service_text = text;
    service_argument[0] = first;
    service_argument[1] = second;
    service_argument[2] = third;
    service_argument[3] = fourth;
    service_word = word;
    service_ticket++;
    wait (service_done == service_ticket);
  endtask

  initial begin
    forever begin
      wait (service_ticket != service_done);
      case (service_kind)
        JOB_QUIET:     do_wait_quiet(service_argument[0]);
        JOB_LINK:      do_wait_link(service_argument[0]);
        JOB_REGISTERS: do_check_registers(service_text);
        JOB_BASELINE:  do_counter_baseline();
        JOB_COUNTERS:  do_check_counters(service_text, service_argument[0]);
        JOB_TRAFFIC:   do_mixed_traffic(service_argument[0], service_argument[1], service_argument[2] != 0);
        JOB_INJECT:    do_inject(service_text, service_argument[0] != 0, service_word, service_argument[1] != 0, service_argument[2],
                                 service_argument[3] != 0);
        default: ;
      endcase
      service_done = service_ticket;
    end
  end

  task automatic wait_quiet(int limit);
    run_job(JOB_QUIET, "", limit);
  endtask

  task automatic wait_link(int limit);
    run_job(JOB_LINK, "", limit);
  endtask

  task automatic check_registers(string when);
    run_job(JOB_REGISTERS, when);
  endtask

  task automatic counter_baseline();
    run_job(JOB_BASELINE, "");
  endtask

  task automatic check_counters(string when, int framing_floor);
    run_job(JOB_COUNTERS, when, framing_floor);
  endtask

  task automatic mixed_traffic(int cycles, int max_beats, bit far_traffic);
    run_job(JOB_TRAFFIC, "", cycles, max_beats, far_traffic);
  endtask

  task automatic inject(string name, bit on_lrx, word_kind_t kind, bit drop, int framing_floor, bit floor_per_cycle = 0);
    run_job(JOB_INJECT, name, on_lrx, drop, framing_floor, floor_per_cycle, kind);
  endtask

  // runs

  function automatic void print_figure(string name, longint cycles, longint frames);
    if (frames == 0) fail($sformatf("no window of 20 largest frames for %s", name));
    else $display("FIGURE %s %0.2f", name, real'(cycles) / real'(frames));
  endfunction

  task automatic run_workload();
    longint start;
    logic [7:0] first_seq;
    far.ready_percent = 100;
    far.ack_delay = 2;
    far.drain_min = 1;
    far.drain_max = 2;
    traffic.valid_percent = 100;
    traffic.bready_percent = 100;
    traffic.rready_percent = 100;

    // one way out on alternating vcs: windows of single-frame bursts on ids 0 and 1, while the far
    // end only acknowledges, returns credit and holds its write responses until the window closes
    for (int window = 0; window < 3; window++) begin
      far.hold_replies = 1;
      far.ltx_phase = 1;
      first_seq = far.dut_next_seq;
      for (int index = 0; index < 24; index++) send(stimuli.random_burst(1, 4'(index % 2), BURST_INCR, 27, 3'd3, 0));
      start = cycle;
      while (8'(far.dut_next_seq - first_seq) < 8'd24 && cycle - start < 5000) begin
        wait_cycles(1);
        // the slave holds WRITE_TAGS writes awaiting B at most, so the responses go once all of them
        // wait here, or once no frame has left for 200 cycles, and the window keeps the stall
        if (far.held_replies() >= WRITE_TAGS || (far.held_replies() != 0 && far.cycle - far.ltx_prev_sdf > 200)) far.hold_replies = 0;
        else if (far.held_replies() == 0) far.hold_replies = 1;
      end
      far.ltx_phase = 0;
      far.close_windows();
      far.hold_replies = 0;
      wait_quiet(20000);
    end

    // one way out: long write bursts, the far end only acknowledges and returns credit
    far.hold_replies = 1;
    far.ltx_phase = 4;
    for (int index = 0; index < 8; index++) send(stimuli.random_burst(1, 4'(index % 4), BURST_INCR, 243, 3'd3, 0));
    first_seq = far.dut_next_seq;
    start = cycle;
    while (8'(far.dut_next_seq - first_seq) < 8'd70 && cycle - start < 9000) wait_cycles(50);
    far.ltx_phase = 0;
    far.close_windows();
    far.hold_replies = 0;
    wait_quiet(20000);

    // one way in: long write bursts from the far end on its four channels
    memory.ready_percent = 100;
    memory.latency_min = 1;
    memory.latency_max = 3;
    far.measure_rx = 1;
    for (int index = 0; index < 8; index++) far_send(stimuli.random_burst(1, 4'd0, BURST_INCR, 243, 3'd3, 1), index % 4);
    wait_quiet(20000);
    far.measure_rx = 0;
    far.close_windows();

    // both ways at once; single-frame bursts keep every channel's slot busy on the way out
    far.ltx_phase = 2;
    for (int index = 0; index < 8; index++) far_send(stimuli.random_burst(1, 4'd0, BURST_INCR, 243, 3'd3, 1), index % 4);
    for (int index = 0; index < 48; index++) send(stimuli.random_burst(1, 4'(index % 4), BURST_INCR, 27, 3'd3, 0));
    wait_quiet(30000);
    far.ltx_phase = 0;
    far.close_windows();

    // single-frame write bursts over four channels, with only write responses coming back
    far.ltx_phase = 3;
    for (int index = 0; index < 40; index++) send(stimuli.random_burst(1, 4'(index % 4), BURST_INCR, 27, 3'd3, 0));
    wait_quiet(30000);
    far.ltx_phase = 0;
    far.close_windows();

    // mixed traffic for activity
    traffic.valid_percent = 90;
    memory.ready_percent = 80;
    memory.latency_max = 20;
    read_back(16);
    mixed_traffic(6000, 256, 1);
    read_back(32);
    wait_quiet(30000);

    print_figure("tx_frame_cycles", far.ltx_window_cycles[1], far.ltx_window_frames[1]);
    print_figure("rx_frame_cycles", far.rx_window_cycles, far.rx_window_frames);
    print_figure("tx_long_burst_frame_cycles", far.ltx_window_cycles[4], far.ltx_window_frames[4]);
    print_figure("twoway_frame_cycles", far.ltx_window_cycles[2], far.ltx_window_frames[2]);
    print_figure("tx_single_frame_burst_cycles", far.ltx_window_cycles[3], far.ltx_window_frames[3]);
    $display("windows: %0d, %0d, %0d, %0d and %0d frames, %0d and %0d of them on the vc of the frame before",
             far.ltx_window_frames[1], far.rx_window_frames, far.ltx_window_frames[4], far.ltx_window_frames[2],
             far.ltx_window_frames[3], far.ltx_window_repeats[1], far.rx_window_repeats);
    if (far.ltx_window_repeats[1] != 0 || far.rx_window_repeats != 0)
      fail($sformatf("%0d transmit and %0d receive frames in the one-way windows on the vc of the frame before",
                     far.ltx_window_repeats[1], far.rx_window_repeats));
  endtask

  task automatic run_bursts();
    logic [1:0] kind;
    far.ready_percent = 75;
    far.gap_percent = 5;
    far.insert_percent = 5;
    far.latency_max = 80;
    traffic.valid_percent = 70;
    traffic.bready_percent = 60;
    traffic.rready_percent = 60;

    // every kind, size and a spread of lengths, with sparse strobes
    for (int index = 0; index < 48; index++) begin
      kind = 2'(index % 3);
      case (kind)
        BURST_FIXED: send(stimuli.random_burst(1, 4'(index % 16), kind, 1 + index % 16, 3'(index % 4), 0));
        BURST_WRAP:  send(stimuli.random_burst(1, 4'(index % 16), kind, 2 << (index % 4), 3'(index / 3 % 4), 0));
        default:     send(stimuli.random_burst(1, 4'(index % 16), kind, (index % 6 == 5) ? 256 : 1 + $urandom_range(60), 3'(index / 3 % 4), 0));
      endcase
      if (index % 8 == 7) wait_cycles(400);
    end
    wait_quiet(40000);
    read_back(48);
    for (int index = 0; index < 8; index++) far_send(stimuli.any_burst($urandom_range(1), 4'd0, 64, 1), index % 4);
    wait_quiet(40000);
    mixed_traffic(3000, 64, 1);
    read_back(40);
    wait_quiet(40000);
  endtask

  task automatic run_retry();
    int nacks;
    int taken;
    far.ready_percent = 100;
    far.ack_delay = 60;
    traffic.valid_percent = 100;
    traffic.bready_percent = 100;
    traffic.rready_percent = 100;
    counter_baseline();
    for (int round = 0; round < 3; round++) begin
      far.force_nack_mode = round + 1;
      nacks = (round == 1) ? far.forced_in_replay : far.forced_nacks;
      while ((round == 1 ? far.forced_in_replay : far.forced_nacks) < nacks + 10) begin
        if (traffic.write_queue.size() < 4) send(stimuli.random_burst(1, 4'($urandom_range(3)), BURST_INCR, 27 + $urandom_range(80), 3'd3, 0));
        if (channel.far_bursts.size() < 2) far_send(stimuli.any_burst($urandom_range(1), 4'd0, 32, 1), $urandom_range(3));
        wait_cycles(30);
        if (cycle > cycle_limit - 20000) break;
      end
    end
    // a nack naming the frame going out acknowledges the window and leaves that frame alone
    far.force_nack_mode = 4;
    far.force_nack_words = 8;
    nacks = far.forced_nacks;
    taken = far.next_nacks_taken;
    while (far.forced_nacks < nacks + 8 && cycle < cycle_limit - 20000) begin
      if (traffic.write_queue.size() < 4) send(stimuli.random_burst(1, 4'($urandom_range(3)), BURST_INCR, 27 + $urandom_range(80), 3'd3, 0));
      wait_cycles(30);
    end
    far.force_nack_mode = 0;
    far.force_nack_words = 4;
    far.ack_delay = 4;
    wait_quiet(30000);
    read_back(40);
    wait_quiet(30000);
    check_counters("after forced NACKs", 0);
    if (far.next_nacks_taken - taken < 6)
      fail($sformatf("only %0d of 8 NACKs naming the next new frame reached the DUT before that frame's EDF", far.next_nacks_taken - taken));
    if (far.retry_count < 20) fail($sformatf("only %0d replays measured", far.retry_count));
    $display("FIGURE retry_cycles %0d", far.retry_worst);
    $display("retry: %0d forced NACKs, %0d inside a new frame, %0d inside a replay, %0d replays measured",
             far.forced_nacks, far.forced_in_frame, far.forced_in_replay, far.retry_count);
    if (far.forced_in_frame < 10 || far.forced_in_replay < 10) fail("too few NACKs inside frames or replays");
  endtask

  task automatic run_timeout();
    int replays_before;
    int nacks_before;
    int unseen_before;
    int seen;
    longint start;
    counter_baseline();
    reg_write(REG_TIMEOUT, 32'd300);
    far.ack_delay = 2;

    // acks held: replays come on the timeout
    far.ack_hold = 1;
    for (int index = 0; index < 4; index++) send(stimuli.random_burst(1, 4'(index), BURST_INCR, 54, 3'd3, 0));
    start = cycle;
    while (far.timeout_replays < 3 && cycle - start < 6000) wait_cycles(20);
    far.ack_hold = 0;
    wait_quiet(20000);
    if (far.timeout_replays < 3) fail($sformatf("only %0d replays on timeout with ACKs held", far.timeout_replays));
    $display("timeout: replays after %0d to %0d cycles without ACK progress, TIMEOUT 300", far.timeout_delay_best, far.timeout_delay_worst);
    if (far.timeout_delay_best < 290 || far.timeout_delay_worst > 360)
      fail($sformatf("replay on timeout after %0d to %0d cycles, TIMEOUT is 300", far.timeout_delay_best, far.timeout_delay_worst));
    check_counters("ACKs held", 0);

    // a lost nack: corrupt a frame, drop the nack, the timeout recovers
    far.timeouts_are_errors = 0;
    far.ltx_inject_kind = WORD_DATA;
    far.lrx_inject_kind = WORD_NACK;
    far.lrx_inject_drop = 1;
    for (int index = 0; index < 3; index++) send(stimuli.random_burst(1, 4'(index), BURST_INCR, 40, 3'd3, 0));
    wait_quiet(20000);
    if (far.ltx_injected != 1 || far.lrx_injected != 1) fail("lost NACK was not injected");
    check_counters("lost NACK", 0);

    // a lost ack on the far end's side
    far.lrx_inject_kind = WORD_ACK;
    far.lrx_inject_drop = 1;
    send(stimuli.random_burst(1, 4'd1, BURST_INCR, 20, 3'd3, 0));
    wait_quiet(20000);
    check_counters("lost ACK", 0);

    // timeout zero stands for 65,536 cycles, so no replay comes within 1,500
    reg_write(REG_TIMEOUT, 32'd0);
    replays_before = far.timeouts;
    far.ack_hold = 1;
    send(stimuli.random_burst(1, 4'd2, BURST_INCR, 27, 3'd3, 0));
    wait_cycles(1500);
    if (far.timeouts != replays_before) fail("replay on timeout within 1,500 cycles with TIMEOUT zero");
    far.ack_hold = 0;
    wait_quiet(20000);
    reg_write(REG_TIMEOUT, 32'h400);
    read_back(20);
    wait_quiet(20000);
    check_counters("timeout off", 0);

    // a nack while tiny timeouts fire, which also abort the second frame each time it starts:
    // every replay goes out whole
    for (int timeout = 1; timeout <= 3; timeout++) begin
      int retries;
      reg_write(REG_TIMEOUT, 32'(timeout));
      far.ack_hold = 1;
      far.retry_worst = -1;
      retries = far.retry_count;
      send(stimuli.make_burst(1, 4'd0, 8, 3'd3, BURST_INCR, stimuli.take_page(0), 0));
      send(stimuli.make_burst(1, 4'd1, 8, 3'd3, BURST_INCR, stimuli.take_page(0), 0));
      start = cycle;
      while (far.dut_next_seq == far.dut_ack_point && cycle - start < 2000) wait_cycles(1);
      wait_cycles(30 + $urandom_range(20));
      far.nack_pending_number = far.dut_ack_point;
      far.nack_pending = 1;
      wait_cycles(300);
      far.ack_hold = 0;
      wait_quiet(20000);
      reg_write(REG_TIMEOUT, 32'h400);
      if (far.retry_count == retries) fail($sformatf("timeout_hold: no replay measured after the NACK with TIMEOUT %0d", timeout));
      else if (far.retry_worst > 8) fail($sformatf("timeout_hold: retry latency %0d with TIMEOUT %0d, bound 8", far.retry_worst, timeout));
      check_counters($sformatf("timeout hold %0d", timeout), 0);
    end

    // nacks taken at a set offset from an expiry: the cycle before it, its own cycle, while its
    // replay starts and after its sdf has gone out
    for (int round = 0; round < 8; round++) begin
      int timeout;
      int offset;
      int aims;
      int unseen;
      case (round)
        0:       begin timeout = 4; offset = -1; end
        1:       begin timeout = 3; offset = 0; end
        2:       begin timeout = 2; offset = 1; end
        3:       begin timeout = 1; offset = 2; end
        4:       begin timeout = 3; offset = 3; end
        5:       begin timeout = 2; offset = 4; end
        6:       begin timeout = 1; offset = 5; end
        default: begin timeout = 1 + $urandom_range(4); offset = $urandom_range(3, 9); end
      endcase
      reg_write(REG_TIMEOUT, 32'(timeout));
      far.ack_hold = 1;
      send(stimuli.make_burst(1, 4'($urandom_range(3)), 1 + $urandom_range(26), 3'd3, BURST_INCR, stimuli.take_page(0), 0));
      start = cycle;
      while (far.dut_next_seq == far.dut_ack_point && cycle - start < 2000) wait_cycles(1);
      wait_cycles($urandom_range(20, 40));
      aims = far.nack_aims;
      unseen = far.timeout_unseen;
      far.arm_nack(offset);
      start = cycle;
      while (far.nack_aims == aims && cycle - start < 400) wait_cycles(1);
      wait_cycles(40);
      if (far.nack_aims == aims) begin
        fail($sformatf("timeout_aim: no NACK reached the DUT %0d cycles after an expiry, TIMEOUT %0d", offset, timeout));
        far.nack_aim_armed = 0;
      end else if (offset >= 1 && offset <= 3 && far.timeout_unseen == unseen)
        $display("timeout_aim: a NACK of the same number taken %0d cycles after an expiry left its replay whole, TIMEOUT %0d", offset, timeout);
      else if (offset >= 1 && offset <= 3)
        $display("timeout_aim: a NACK of the same number taken %0d cycles after an expiry cut its replay, TIMEOUT %0d", offset, timeout);
      else if (far.timeout_unseen != unseen)
        fail($sformatf("timeout_aim: a NACK taken %0d cycles after an expiry cut its replay, TIMEOUT %0d", offset, timeout));
      far.ack_hold = 0;
      wait_quiet(20000);
      reg_write(REG_TIMEOUT, 32'h400);
      check_timeout_counter($sformatf("NACK %0d cycles after an expiry, TIMEOUT %0d", offset, timeout));
    end
    check_counters("NACKs at set offsets from expiries", 0);
    $display("timeout: %0d replays aborted, %0d of them with no NACK, %0d expiries whose replay never reached ltx", far.replay_aborts,
             far.replay_aborts_unexplained, far.timeout_unseen);

    // nacks well after each timeout replay, where none can cut one
    reg_write(REG_TIMEOUT, 32'd200);
    unseen_before = far.timeout_unseen;
    replays_before = far.timeout_replays;
    nacks_before = far.nacks_delivered;
    far.ack_hold = 1;
    send(stimuli.make_burst(1, 4'd0, 8, 3'd3, BURST_INCR, stimuli.take_page(0), 0));
    send(stimuli.make_burst(1, 4'd1, 8, 3'd3, BURST_INCR, stimuli.take_page(0), 0));
    start = cycle;
    for (int round = 0; round < 6; round++) begin
      seen = far.timeout_replays;
      while (far.timeout_replays == seen && cycle - start < 6000) wait_cycles(1);
      wait_cycles(60);
      far.nack_pending_number = far.dut_ack_point;
      far.nack_pending = 1;
    end
    wait_cycles(100);
    far.ack_hold = 0;
    wait_quiet(20000);
    reg_write(REG_TIMEOUT, 32'h400);
    if (far.timeout_replays - replays_before < 6 || far.nacks_delivered - nacks_before < 6)
      fail($sformatf("timeout_between: %0d timeout replays and %0d NACKs, expected at least 6 of each",
                     far.timeout_replays - replays_before, far.nacks_delivered - nacks_before));
    if (far.timeout_unseen != unseen_before)
      fail($sformatf("timeout_between: %0d timeout replays cut by NACKs", far.timeout_unseen - unseen_before));
    check_counters("NACKs between timeout replays", 0);

    // the shortest timeout on a read request frame drives COUNT9 past 8192
    reg_write(REG_TIMEOUT, 32'd1);
    far.ack_hold = 1;
    replays_before = far.timeouts;
    seen = 8200 - counter_base_read[EV_TIMEOUT];
    traffic.push(stimuli.random_burst(0, 4'd3, BURST_INCR, 1, 3'd3, 0));
    start = cycle;
    while (far.timeouts - replays_before < seen && cycle - start < 80000) wait_cycles(100);
    far.ack_hold = 0;
    wait_quiet(20000);
    reg_write(REG_TIMEOUT, 32'h400);
    $display("timeout: %0d replays on a timeout of 1 in %0d cycles", far.timeouts - replays_before, cycle - start);
    check_counters("short timeout", 0);
    if (counter_base_read[EV_TIMEOUT] < 8192) fail($sformatf("COUNT9 reads %0d after the short timeout, expected past 8192",
                                                           counter_base_read[EV_TIMEOUT]));
  endtask

  // one injection, with traffic to carry it, then the counters; with floor_per_cycle every cycle of
  // the corrupted frame must raise COUNT4 at least once
  task automatic do_inject(string name, bit on_lrx, word_kind_t kind, bit drop, int framing_floor, bit floor_per_cycle);
    longint start;
    if (on_lrx) begin
      far.lrx_inject_kind = kind;
      far.lrx_inject_drop = drop;
    end else begin
      far.ltx_inject_kind = kind;
      far.ltx_inject_drop = drop;
    end
    start = cycle;
    while ((on_lrx ? far.lrx_inject_kind : far.ltx_inject_kind) != WORD_NONE && cycle - start < 4000) begin
      if (traffic.write_queue.size() < 2) send(stimuli.random_burst(1, 4'($urandom_range(3)), BURST_INCR, 1 + $urandom_range(60), 3'd3, 0));
      if (channel.far_bursts.size() < 1) far_send(stimuli.any_burst($urandom_range(1), 4'd0, 20, 1), $urandom_range(3));
      wait_cycles(10);
    end
    if ((on_lrx ? far.lrx_inject_kind : far.ltx_inject_kind) != WORD_NONE) begin
      fail($sformatf("%s: no word to inject on", name));
      far.lrx_inject_kind = WORD_NONE;
      far.ltx_inject_kind = WORD_NONE;
    end
    do_wait_quiet(20000);
    if (floor_per_cycle) framing_floor = far.lrx_injected_cycles;
    do_check_counters(name, framing_floor);
  endtask

  // an sdf with reserved bits set is a bad control word, so its frame must be sent again before any ack
  task automatic reserved_sdf(string name, int low_bit, int high_bit);
    int bad_controls;
    bad_controls = int'(far.dut_rx.events[EV_RX_CTRL_CRC]);
    far.sdf_flip = 32'(1) << $urandom_range(high_bit, low_bit);
    far.watch_armed = 1;
    inject(name, 1, WORD_SDF, 0, 0, 1);
    far.sdf_flip = 32'h0001_0000;
    if (far.watch_armed) begin
      fail($sformatf("%s: no frame was corrupted", name));
      far.watch_armed = 0;
    end else begin
      if (far.watch_sends < 2) fail($sformatf("%s: frame seq %0d was not sent again", name, far.watch_seq));
      if (far.watch_valid) fail($sformatf("%s: frame seq %0d was never acknowledged", name, far.watch_seq));
    end
    if (int'(far.dut_rx.events[EV_RX_CTRL_CRC]) != bad_controls + 1)
      fail($sformatf("%s: %0d bad control words in the model, expected 1", name, int'(far.dut_rx.events[EV_RX_CTRL_CRC]) - bad_controls));
    far.watch_valid = 0;
  endtask

  // A frame that this end already holds comes again, broken by a cycle without words and a control
  // cycle. It must stay a duplicate, so the ack of the frame before it is sent again and nothing commits.
  task automatic broken_duplicate();
    axi_burst burst;
    int duplicates;
    int timeout_before;
    wait_quiet(10000);
    counter_baseline();
    duplicates = int'(far.dut_rx.events[EV_RX_DUPLICATE]);
    timeout_before = far.own_timeout;
    far.own_timeout = 400;
    far.ack_drop_until_replay = 1;
    far.replay_breaks = 1;
    burst = stimuli.random_burst(1, 4'd0, BURST_INCR, 4, 3'd3, 1);
    far_send(burst, 0);
    wait_quiet(10000);
    far.replay_breaks = 0;
    far.ack_drop_until_replay = 0;
    far.own_timeout = timeout_before;
    if (far.broken_replays == 0) fail("broken duplicate: no replayed frame was broken");
    if (int'(far.dut_rx.events[EV_RX_DUPLICATE]) == duplicates) fail("broken duplicate: the replayed frame was not a duplicate");
    if (!burst.done || burst.outcome != RESP_OKAY)
      fail($sformatf("broken duplicate: far write ended with done %0d response %0d", burst.done, burst.outcome));
    check_counters("broken duplicate", 0);
  endtask

  task automatic run_errors();
    logic [3:0] fct_before;
    longint start;
    int reserved_words;
    far.timeouts_are_errors = 0;
    far.own_timeout = 600;
    reg_write(REG_TIMEOUT, 32'd500);
    counter_baseline();

    // words the dut receives
    inject("lrx data corrupt", 1, WORD_DATA, 0, 0);
    inject("lrx sdf corrupt", 1, WORD_SDF, 0, 0);
    inject("lrx edf corrupt", 1, WORD_EDF, 0, 0);
    inject("lrx ack corrupt", 1, WORD_ACK, 0, 0);
    inject("lrx fct corrupt", 1, WORD_FCT, 0, 0);
    inject("lrx data drop", 1, WORD_DATA, 1, 0);
    inject("lrx sdf drop", 1, WORD_SDF, 1, 1);
    inject("lrx edf drop", 1, WORD_EDF, 1, 0);
    inject("lrx ack drop", 1, WORD_ACK, 1, 0);
    inject("lrx fct drop", 1, WORD_FCT, 1, 0);

    // an sdf with no payload beside it is one framing error and starts no frame
    far.lone_sdf = 1;
    wait_cycles(200);
    if (far.lone_sdfs_sent != 1) fail("lone SDF was not sent");
    wait_quiet(10000);
    check_counters("SDF without payload", 1);

    // sdfs with reserved bits set, opening a frame and in word 1 between frames
    reserved_sdf("lrx sdf reserved 15:11", 11, 15);
    reserved_sdf("lrx sdf reserved 31:24", 24, 31);
    reserved_words = int'(far.dut_rx.events[EV_RX_CTRL_CRC]);
    far.side_words.push_back(sdf_word(3'd4, far.tx_seq) | (32'(1) << $urandom_range(15, 11)));
    far.side_words.push_back(sdf_word(3'd4, far.tx_seq) | (32'(1) << $urandom_range(31, 24)));
    wait_cycles(200);
    if (far.side_words.size() != 0) fail("SDFs with reserved bits were not sent in word 1");
    wait_quiet(10000);
    if (int'(far.dut_rx.events[EV_RX_CTRL_CRC]) != reserved_words + 2)
      fail($sformatf("%0d bad control words in the model for two SDFs with reserved bits in word 1, expected 2",
                     int'(far.dut_rx.events[EV_RX_CTRL_CRC]) - reserved_words));
    check_counters("SDF with reserved bits in word 1", 0);

    // nacks while the dut sends its largest frames
    for (int round = 0; round < 4; round++) begin
      send(stimuli.random_burst(1, 4'(round), BURST_INCR, 243, 3'd3, 0));
      wait_cycles(100 + 40 * round);
      inject("lrx data corrupt beside long frames", 1, WORD_DATA, 0, 0);
    end

    // words the dut sends
    inject("ltx data corrupt", 0, WORD_DATA, 0, 0);
    inject("ltx sdf corrupt", 0, WORD_SDF, 0, 0);
    inject("ltx edf corrupt", 0, WORD_EDF, 0, 0);
    inject("ltx ack corrupt", 0, WORD_ACK, 0, 0);
    inject("ltx fct corrupt", 0, WORD_FCT, 0, 0);
    inject("ltx data drop", 0, WORD_DATA, 1, 0);
    inject("ltx edf drop", 0, WORD_EDF, 1, 0);
    inject("ltx ack drop", 0, WORD_ACK, 1, 0);
    inject("ltx fct drop", 0, WORD_FCT, 1, 0);
    broken_duplicate();

    // nacks: a corrupted frame first gives the nack to lose
    far.ltx_inject_kind = WORD_DATA;
    inject("lrx nack corrupt", 1, WORD_NACK, 0, 0);
    far.ltx_inject_kind = WORD_DATA;
    inject("lrx nack drop", 1, WORD_NACK, 1, 0);
    far.lrx_inject_kind = WORD_DATA;
    far.lrx_inject_drop = 0;
    inject("ltx nack corrupt", 0, WORD_NACK, 0, 0);
    far.lrx_inject_kind = WORD_DATA;
    far.lrx_inject_drop = 0;
    inject("ltx nack drop", 0, WORD_NACK, 1, 0);

    // a frame of the wrong kind commits and its credit returns
    fct_before = far.dut_fct_count[5];
    far.wrong_kind_vc = 5;
    wait_quiet(10000);
    start = cycle;
    while (!far.credit[5] && cycle - start < 1200) wait_cycles(10);
    if (!far.credit[5]) fail("no credit back on vc 5 after a frame of the wrong kind");
    if (far.dut_fct_count[5] != fct_before + 4'd1)
      fail($sformatf("FCT count of vc 5 went from %0d to %0d for one frame of the wrong kind", fct_before, far.dut_fct_count[5]));
    check_counters("wrong kind", 0);
    far_send(stimuli.random_burst(0, 4'd0, BURST_INCR, 4, 3'd3, 1), 1);
    wait_quiet(10000);
    far.unknown_tag = 5'd29;
    far.unknown_tag_vc = 2;
    unknown_tags_sent++;
    wait_quiet(10000);
    check_counters("unknown tag", 0);

    // init and ready lost and corrupted across restarts from the far end, with stray frames during init
    far.stray_frame_seq = 77;
    for (int round = 0; round < 4; round++) begin
      far.restart_request = 1;
      if (round < 2) begin
        far.lrx_inject_kind = (round == 0) ? WORD_INIT : WORD_READY;
        far.lrx_inject_drop = round == 1;
      end else begin
        far.ltx_inject_kind = (round == 2) ? WORD_INIT : WORD_READY;
        far.ltx_inject_drop = round == 3;
      end
      wait_cycles(10);
      wait_link(4000);
      wait_cycles(200);
    end
    far.stray_frame_seq = -1;
    check_counters("INIT and READY", 0);
    mixed_traffic(2000, 64, 1);
    read_back(40);
    wait_quiet(30000);
  endtask

  task automatic run_credit();
    longint start;
    int frames;
    counter_baseline();

    // credit held back on vc 0: one new frame and no more
    far.fct_hold = 8'h01;
    for (int index = 0; index < 3; index++) send(stimuli.random_burst(1, 4'd0, BURST_INCR, 27, 3'd3, 0));
    wait_cycles(1500);
    far.fct_hold = 8'h00;
    wait_quiet(20000);

    // lost fcts each way are made good by the repeats
    far.ltx_inject_kind = WORD_FCT;
    far.ltx_inject_drop = 1;
    far_send(stimuli.random_burst(1, 4'd0, BURST_INCR, 27, 3'd3, 1), 1);
    far_send(stimuli.random_burst(1, 4'd0, BURST_INCR, 27, 3'd3, 1), 1);
    wait_quiet(20000);
    far.lrx_inject_kind = WORD_FCT;
    far.lrx_inject_drop = 1;
    send(stimuli.random_burst(1, 4'd1, BURST_INCR, 27, 3'd3, 0));
    send(stimuli.random_burst(1, 4'd1, BURST_INCR, 27, 3'd3, 0));
    wait_quiet(20000);
    check_counters("lost FCTs", 0);

    // a frame sent without credit onto a full slot
    // its nack comes while the frame is still going out, so the far end recovers on its own timeout
    far.timeouts_are_errors = 0;
    far.own_timeout = 800;
    memory.stall = 1;
    far_send(stimuli.random_burst(1, 4'd0, BURST_INCR, 27, 3'd3, 1), 2);
    wait_cycles(400);
    far.no_credit_vc = 6;
    far_send(stimuli.random_burst(1, 4'd0, BURST_INCR, 8, 3'd3, 1), 2);
    start = cycle;
    while (far.dut_nacks_seen == counter_base_model[EV_NACK_SENT] && cycle - start < 3000) wait_cycles(10);
    far.tx_pause = 1;
    wait_cycles(100);
    memory.stall = 0;
    start = cycle;
    while (far.dut_rx.slot_full[6] && cycle - start < 3000) wait_cycles(10);
    far.tx_pause = 0;
    wait_quiet(20000);
    check_counters("frame on a full slot", 0);
    far.timeouts_are_errors = 1;
    far.own_timeout = 3000;

    aborted_frame_keeps_credit();
    aborted_frame_goes_first();

    // credit exhaustion under load on every channel
    far.drain_min = 50;
    far.drain_max = 300;
    mixed_traffic(4000, 128, 1);
    far.drain_min = 1;
    far.drain_max = 6;
    read_back(30);
    wait_quiet(40000);
  endtask

  // the timeout fires while vc 1's frame follows vc 0's; vc 1's frame is resent with no new FCT
  task automatic aborted_frame_keeps_credit();
    longint start;
    int aborts;
    int resumed;
    logic [7:0] first_seq;
    wait_quiet(20000);
    counter_baseline();
    aborts = far.new_aborts;
    resumed = far.resumed_frames;
    first_seq = far.dut_next_seq;
    reg_write(REG_TIMEOUT, 32'd20);
    far.ack_hold = 1;
    far.fct_hold = 8'h02;
    send(stimuli.make_burst(1, 4'd0, 1, 3'd3, BURST_INCR, stimuli.take_page(0), 0));
    send(stimuli.make_burst(1, 4'd1, 27, 3'd3, BURST_INCR, stimuli.take_page(0), 0));

    // a 33-cycle frame always outlasts this timeout, so acks flow again once it has been cut
    start = cycle;
    while (far.new_aborts == aborts && cycle - start < 1500) wait_cycles(1);
    far.ack_hold = 0;
    while (8'(far.dut_next_seq - first_seq) < 2 && cycle - start < 1500) wait_cycles(1);
    if (far.new_aborts == aborts) fail("abort_credit: no new frame was aborted by the timeout");
    else if (far.resumed_frames == resumed) fail("abort_credit: the aborted frame was not sent again");
    if (8'(far.dut_next_seq - first_seq) < 2)
      fail($sformatf("abort_credit: vc 1's frame not committed %0d cycles after its abort, with its FCT held", cycle - start));
    else if (far.dut_frames[8'(first_seq + 1)].vc != 3'd1)
      fail($sformatf("abort_credit: frame seq %0d went on vc %0d, expected vc 1", first_seq + 1, far.dut_frames[8'(first_seq + 1)].vc));
    far.ack_hold = 0;
    far.fct_hold = 8'h00;
    reg_write(REG_TIMEOUT, 32'h400);
    wait_quiet(20000);
    check_counters("aborted frame keeps its credit", 0);
  endtask

  // a nack aborts vc 0's frame; round robin would now pick vc 1, but vc 0's frame goes first
  task automatic aborted_frame_goes_first();
    longint start;
    int aborts;
    int resumed;
    int nacks;
    wait_quiet(20000);
    counter_baseline();
    reg_write(REG_TIMEOUT, 32'd0);
    far.ack_hold = 1;
    send(stimuli.make_burst(1, 4'd2, 1, 3'd3, BURST_INCR, stimuli.take_page(0), 0));
    start = cycle;
    while (far.dut_next_seq == far.dut_ack_point && cycle - start < 1000) wait_cycles(1);
    aborts = far.new_aborts;
    resumed = far.resumed_frames;
    nacks = far.forced_nacks;
    // vc 1's short burst is posted while vc 0's frame is still on the link, before the nack
    far.force_nack_mode = 1;
    far.force_nack_words = 30;
    send(stimuli.make_burst(1, 4'd0, 27, 3'd3, BURST_INCR, stimuli.take_page(0), 0));
    send(stimuli.make_burst(1, 4'd1, 1, 3'd3, BURST_INCR, stimuli.take_page(0), 0));
    start = cycle;
    while (far.forced_nacks == nacks && cycle - start < 1500) wait_cycles(1);
    far.force_nack_mode = 0;
    far.force_nack_words = 4;
    wait_cycles(200);
    if (far.new_aborts == aborts) fail("resume: the NACK aborted no new frame");
    else if (far.resumed_frames == resumed) fail("resume: the aborted frame was not sent again");
    far.ack_hold = 0;
    reg_write(REG_TIMEOUT, 32'h400);
    wait_quiet(20000);
    check_counters("aborted frame goes first", 0);
  endtask

  task automatic run_roles();
    logic [31:0] status;
    int values[EVENTS];
    int role_words;
    counter_baseline();

    // a role write during traffic waits for the restart
    mixed_traffic(1000, 64, 1);
    reg_write(REG_ROLE, 32'h33);
    reg_read(REG_STATUS, status);
    if (status[15:8] != 8'h0F) fail($sformatf("STATUS role %02h right after the ROLE write, expected 0F until a restart", status[15:8]));
    mixed_traffic(600, 64, 1);
    set_role(8'h33);
    expect_restart(channel);
    reg_write(REG_CTRL, 32'h1);
    wait_link(6000);
    wait_quiet(30000);
    reg_read(REG_STATUS, status);
    if (status != {16'h0, 8'h33, 8'h02}) fail($sformatf("STATUS %08h after the restart, expected 00003302", status));
    mixed_traffic(3000, 64, 1);
    read_back(30);
    wait_quiet(30000);
    counter_baseline();

    // masks that do not agree keep both ends in INIT; frames sent meanwhile are dropped
    far.stray_frame_seq = 77;
    far.mask_setting = 8'h33;
    reg_write(REG_CTRL, 32'h1);
    wait_cycles(1500);
    far.mute = 1;
    wait_cycles(100);
    reg_read(REG_STATUS, status);
    if (status[1:0] != 2'd0) fail($sformatf("link state %0d with masks that do not agree, expected INIT", status[1:0]));
    role_words = int'(far.dut_rx.events[EV_ROLE]);
    if (role_words - counter_base_model[EV_ROLE] < 10) fail($sformatf("only %0d role words sent", role_words - counter_base_model[EV_ROLE]));
    check_counters("role mismatch", 0);
    if (far.stray_frames_sent < 10) fail($sformatf("only %0d stray frames sent outside RUN", far.stray_frames_sent));
    far.mute = 0;

    // agreement again, and back to the reset roles
    set_role(8'h33);
    far.restart_request = 1;
    wait_link(6000);
    far.stray_frame_seq = -1;
    set_role(8'h0F);
    reg_write(REG_ROLE, 32'h0F);
    expect_restart(channel);
    reg_write(REG_CTRL, 32'h1);
    wait_link(6000);
    reg_read(REG_STATUS, status);
    if (status != 32'h0000_0F02) fail($sformatf("STATUS %08h after the second restart, expected 00000F02", status));
    mixed_traffic(2000, 64, 1);
    read_back(30);
    wait_quiet(30000);

    stale_words_after_restart();
    quiet_time_length();
    mismatched_init_in_run();
    mixed_traffic(1000, 64, 1);
    wait_quiet(30000);
  endtask

  // old INIT, READY answer and frames reach the dut in its quiet time, and a READY answer after it
  task automatic stale_words_after_restart();
    logic [31:0] status;
    longint start;
    longint entry;
    int reads_before;
    int readies;
    logic [31:0] address;
    address = stimuli.take_page(1);
    reads_before = m_reads_issued;
    expect_restart(channel);
    far.begin_script();
    readies = far.dut_ready_words;
    start = cycle;
    reg_write(REG_CTRL, 32'h1);
    while (far.dut_last_init_cycle < start && cycle - start < 2000) wait_cycles(1);
    entry = cycle;
    far.dut_restarted(0);

    // stale words inside the quiet time
    far.script_control(init_word(~dut_role));
    far.script_frame(8'd0, address);
    far.script_control(ready_word(~dut_role, 1'b1));
    far.script_frame(8'd0, address);
    wait_cycles(150);
    if (far.dut_ready_words != readies)
      fail($sformatf("quiet: DUT sent READY at cycle %0d after INIT, READY and frames reached it within its quiet time", far.dut_last_ready_cycle));

    // after the quiet time a READY with answer 1 leaves INIT as it is
    while (cycle - entry < 300) wait_cycles(1);
    far.script_control(ready_word(~dut_role, 1'b1));
    far.script_gap(20);
    far.script_control(ready_word(~dut_role, 1'b1));
    far.script_frame(8'd0, address);
    wait_cycles(80);
    if (far.dut_ready_words != readies)
      fail($sformatf("init_answer: DUT sent READY at cycle %0d after a READY with answer 1 in INIT", far.dut_last_ready_cycle));
    if (cycle - far.dut_last_init_cycle > 20) fail($sformatf("init_answer: last INIT from the DUT at cycle %0d", far.dut_last_init_cycle));
    reg_read(REG_STATUS, status);
    if (status[1:0] != 2'd0) fail($sformatf("init_answer: link state %0d, expected INIT", status[1:0]));
    if (m_reads_issued != reads_before) fail("quiet: a request frame sent outside RUN reached m_axi");

    // an INIT after the quiet time is taken
    far.script_control(init_word(~dut_role));
    wait_cycles(60);
    if (far.dut_ready_words == readies) fail("quiet: no READY from the DUT after an INIT past its quiet time");
    far.end_script();
    wait_link(6000);
    wait_quiet(30000);
  endtask

  // the far end restarts the link with an INIT at a known cycle and probes the end of the quiet time;
  // the restarting INIT reaches lrx in script cycle 0, and cycles 2 and 256 still fall in the quiet time
  task automatic quiet_time_length();
    int readies;
    longint ready_at;
    expect_restart(channel);
    far.begin_script();
    readies = far.dut_ready_words;
    far.dut_first_ready_cycle = -1;
    far.script_control(init_word(~dut_role));
    far.script_gap(1);
    far.script_control(init_word(~dut_role));
    far.script_gap(253);
    far.script_control(init_word(~dut_role));
    far.script_gap(15);
    far.script_control(init_word(~dut_role));
    far.script_gap(40);
    while (far.script_data.size() != 0) wait_cycles(1);
    ready_at = (far.dut_ready_words == readies) ? -1 : far.dut_first_ready_cycle - far.script_start;
    if (ready_at < 0) fail("quiet: no READY from the DUT after an INIT 272 cycles after the restarting INIT");
    else if (ready_at <= 272)
      fail($sformatf("quiet: DUT sent READY %0d cycles after the restarting INIT reached lrx, so an INIT in its quiet time (script cycle %0d) was taken",
                     ready_at, ready_at <= 256 ? 2 : 256));
    else if (ready_at > 272 + 30) fail($sformatf("quiet: READY %0d cycles after the restarting INIT", ready_at));
    $display("quiet: first READY %0d cycles after the restarting INIT reached lrx", ready_at);
    far.end_script();
    wait_link(6000);
    wait_quiet(30000);
  endtask

  // a write waits for its response when the far end restarts with a mask that does not agree
  task automatic mismatched_init_in_run();
    logic [31:0] status;
    longint start;
    int errors_before;
    int inits;
    int role_before;
    axi_burst burst;
    counter_baseline();
    far.hold_replies = 1;
    burst = stimuli.make_burst(1, 4'd0, 4, 3'd3, BURST_INCR, stimuli.take_page(0), 0);
    send(burst);
    start = cycle;
    while (far.frames_received == 0 || far.queued[0].size() == 0) begin
      wait_cycles(1);
      if (cycle - start > 3000) break;
    end
    wait_cycles(40);
    errors_before = traffic.write_errors;
    inits = far.dut_init_words;
    role_before = int'(far.dut_rx.events[EV_ROLE]);
    expect_restart(channel);
    far.mask_setting = 8'h33;
    far.restart_request = 1;
    start = cycle;
    while (far.dut_init_words == inits && cycle - start < 100) wait_cycles(1);
    if (far.dut_init_words == inits) fail("run_init: DUT in RUN ignored an INIT with a mask that does not agree");
    far.hold_replies = 0;
    wait_cycles(600);
    reg_read(REG_STATUS, status);
    if (status[1:0] != 2'd0) fail($sformatf("run_init: link state %0d with masks that do not agree, expected INIT", status[1:0]));
    if (traffic.write_errors != errors_before + 1)
      fail($sformatf("run_init: %0d writes ended with an error response, expected the outstanding one with SLVERR",
                     traffic.write_errors - errors_before));
    if (int'(far.dut_rx.events[EV_ROLE]) - role_before < 10) fail("run_init: fewer than ten mismatched INIT words after the quiet time");
    far.mute = 1;
    wait_cycles(100);
    check_counters("mismatched INIT in RUN", 0);
    far.mute = 0;
    set_role(8'h0F);
    far.restart_request = 1;
    wait_link(6000);
    wait_quiet(30000);
  endtask

  task automatic run_reads();
    axi_burst burst;
    longint start;
    int beats;
    far.latency_min = 0;
    far.latency_max = 200;
    traffic.rready_percent = 90;

    // fill three pages, then two and three 256-beat reads on different channels
    for (int index = 0; index < 3; index++) send(stimuli.random_burst(1, 4'(index), BURST_INCR, 256, 3'd3, 0));
    wait_quiet(30000);
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < 3; index++) begin
        if (round == 0 && index == 2) continue;
        burst = written[index];
        traffic.push(stimuli.make_burst(0, 4'(index + 4 * round), 256, 3'd3, BURST_INCR, burst.address, 0));
      end
      wait_quiet(30000);
    end
    written = {};

    // the far end's reads on every channel, answered interleaved
    memory.interleave = 1;
    memory.latency_max = 40;
    for (int index = 0; index < 12; index++) far_send(stimuli.random_burst(0, 4'd0, BURST_INCR, 16 + $urandom_range(100), 3'd3, 1), index % 4);
    wait_quiet(30000);
    if (memory.interleaved_beats == 0) fail("no interleaved R beats at m_axi");
    requests_behind_replies();

    // read bandwidth with short and long reads
    far.latency_min = 2;
    far.latency_max = 10;
    traffic.rready_percent = 100;
    start = cycle;
    beats = 0;
    for (int index = 0; index < 24; index++) begin
      burst = stimuli.random_burst(0, 4'(index % 4), BURST_INCR, (index % 3 == 0) ? 256 : 1 + $urandom_range(15), 3'd3, 0);
      beats += burst.beats;
      traffic.push(burst);
    end
    wait_quiet(40000);
    $display("FIGURE read_beats_per_kcycle %0d", beats * 1000 / int'(cycle - start));
    $display("reads: %0d beats in %0d cycles with READ_TRACKERS at its default", beats, cycle - start);
  endtask

  // far-end requests in turn on four target vcs while m_axi answers late, so that each request after
  // the first of its vc reaches the dut before the reply to the one ahead of it. the memory model
  // fails an AR or AW of a vc whose read or last write frame is still open at m_axi.
  task automatic requests_behind_replies();
    axi_burst bursts[$];
    int latency_min;
    int latency_max;
    int behind;
    latency_min = memory.latency_min;
    latency_max = memory.latency_max;
    memory.latency_min = 200;
    memory.latency_max = 260;
    behind = far.requests_behind_reply;
    for (int index = 0; index < 16; index++) begin
      bursts.push_back(plain_burst(index / 4 % 2 == 1, 4'd0, 4, 1));
      far_send(bursts[index], index % 4);
    end
    wait_quiet(20000);
    memory.latency_min = latency_min;
    memory.latency_max = latency_max;
    foreach (bursts[index])
      if (!bursts[index].done)
        fail($sformatf("behind_replies: far %s on vc %0d did not complete", bursts[index].write ? "write" : "read", bursts[index].vc));
    behind = far.requests_behind_reply - behind;
    $display("behind_replies: %0d of %0d requests reached the DUT behind an unanswered one of their vc", behind, bursts.size() - 4);
    if (behind < 8) fail($sformatf("behind_replies: only %0d requests reached the DUT behind an unanswered one of their vc, so the case did not arise", behind));
  endtask

  // the order of new sdfs after every channel became eligible in one cycle
  task automatic qos_trial(string name, logic [15:0] priorities, logic [7:0] reserved, logic [7:0] reserve_values);
    logic [2:0] order[$];
    logic [2:0] seen[$];
    logic [2:0] last;
    int start_seq;
    for (int vc = 0; vc < 4; vc++)
      reg_write(REG_QOS + 8'(4 * vc), {16'h0, reserved[vc] ? reserve_values : 8'h00, 6'h0, priorities[2 * vc +: 2]});

    // eight frames fill the window, then one frame waits on every channel
    far.ack_hold = 1;
    for (int index = 0; index < 8; index++) send(stimuli.random_burst(1, 4'(index % 4), BURST_INCR, 2, 3'd3, 0));
    while (8'(far.dut_next_seq - far.dut_ack_point) < 8) wait_cycles(10);
    wait_cycles(200);
    last = far.dut_frames[8'(far.dut_next_seq - 8'd1)].vc;
    start_seq = int'(far.dut_next_seq);
    for (int vc = 0; vc < 4; vc++) send(stimuli.random_burst(1, 4'(vc), BURST_INCR, 2, 3'd3, 0));
    wait_cycles(600);
    far.ack_hold = 0;
    wait_quiet(20000);
    predict_selection(8'h0F, priorities, reserved, last, order);
    seen = {};
    for (int index = 0; index < 4; index++) seen.push_back(far.dut_frames[8'(start_seq + index)].vc);
    if (seen != order)
      fail($sformatf("%s: SDF order %0d %0d %0d %0d, expected %0d %0d %0d %0d", name, seen[0], seen[1], seen[2], seen[3],
                     order[0], order[1], order[2], order[3]));
    else $display("qos %s: order %0d %0d %0d %0d", name, seen[0], seen[1], seen[2], seen[3]);
  endtask

  // the reserved vc sends its one frame, then all four wait; a window boundary between may renew it
  task automatic reservation_used(logic [7:0] vcs, logic [2:0] reserved, longint align_to, output int outcome,
                                  output longint reserve_cycle);
    logic [2:0] used_order[$];
    logic [2:0] fresh_order[$];
    logic [2:0] seen[$];
    logic [2:0] others[$];
    logic [2:0] last;
    int start_seq;
    longint offset;
    for (int vc = 0; vc < 8; vc++) begin
      if (!vcs[vc]) continue;
      reg_write(REG_QOS + 8'(4 * vc), {16'h0, vc == int'(reserved) ? 8'd1 : 8'd0, 6'h0, 2'd1});
      if (vc != int'(reserved)) others.push_back(3'(vc));
    end

    // ids 0 to 3 reach the four vcs under both id maps used here
    far.ack_hold = 1;
    for (int index = 0; index < 7; index++) send(stimuli.random_burst(1, 4'(others[index % 3] % 4), BURST_INCR, 2, 3'd3, 0));
    while (8'(far.dut_next_seq - far.dut_ack_point) < 7) wait_cycles(2);
    if (align_to >= 0) begin
      offset = (cycle - align_to) % 1024;
      while (offset < 480 || offset > 560) begin
        wait_cycles(1);
        offset = (cycle - align_to) % 1024;
      end
    end
    send(stimuli.random_burst(1, 4'(reserved % 4), BURST_INCR, 2, 3'd3, 0));
    while (8'(far.dut_next_seq - far.dut_ack_point) < 8) wait_cycles(1);
    reserve_cycle = cycle;
    last = far.dut_frames[8'(far.dut_next_seq - 8'd1)].vc;
    if (last != reserved) fail($sformatf("reservation trial: eighth frame went on vc %0d, expected %0d", last, reserved));
    start_seq = int'(far.dut_next_seq);
    for (int index = 0; index < 4; index++) send(stimuli.random_burst(1, 4'(index), BURST_INCR, 2, 3'd3, 0));
    wait_cycles(250);
    far.ack_hold = 0;
    wait_quiet(20000);
    predict_selection(vcs, 16'h5555, 8'h00, last, used_order);
    predict_selection(vcs, 16'h5555, 8'(1) << reserved, last, fresh_order);
    seen = {};
    for (int index = 0; index < 4; index++) seen.push_back(far.dut_frames[8'(start_seq + index)].vc);
    $display("qos reservation trial on vc %0d: SDF order %0d %0d %0d %0d, reservation used at cycle %0d", reserved,
             seen[0], seen[1], seen[2], seen[3], reserve_cycle);
    if (seen == used_order) outcome = 1;
    else if (seen == fresh_order) outcome = 0;
    else begin
      outcome = -1;
      fail($sformatf("reservation trial on vc %0d: SDF order %0d %0d %0d %0d, expected %0d %0d %0d %0d", reserved,
                     seen[0], seen[1], seen[2], seen[3], used_order[0], used_order[1], used_order[2], used_order[3]));
    end
  endtask

  // two trials half a window apart, so a window boundary can fall inside at most one of them
  task automatic reservation_trials(logic [7:0] vcs, logic [2:0] reserved);
    int first;
    int second;
    longint first_cycle;
    longint second_cycle;
    reservation_used(vcs, reserved, -1, first, first_cycle);
    reservation_used(vcs, reserved, first_cycle, second, second_cycle);
    if (first == 0 && second == 0)
      fail($sformatf("vc %0d had sent its reserved frame in the window and still went first in both trials", reserved));
    for (int vc = 0; vc < 8; vc++) if (vcs[vc]) reg_write(REG_QOS + 8'(4 * vc), 32'h0);
  endtask

  task automatic swap_roles(logic [7:0] mask, logic [31:0] id_map);
    reg_write(REG_ROLE, {24'h0, mask});
    set_role(mask);
    expect_restart(channel);
    reg_write(REG_CTRL, 32'h1);
    wait_link(6000);
    reg_write(REG_IDMAP0, id_map);
    reg_write(REG_IDMAP1, id_map);
  endtask

  task automatic run_qos();
    axi_burst swapped_writes[$];
    reg_write(REG_TIMEOUT, 32'd0);
    far.ready_percent = 100;
    traffic.valid_percent = 100;
    qos_trial("priority", {2'd1, 2'd3, 2'd0, 2'd2}, 8'h00, 8'd0);
    qos_trial("priority over reservation", {2'd2, 2'd2, 2'd3, 2'd2}, 8'b0001, 8'd200);
    qos_trial("reservation", {2'd1, 2'd1, 2'd1, 2'd1}, 8'b0100, 8'd200);
    qos_trial("round robin", {2'd0, 2'd0, 2'd0, 2'd0}, 8'h00, 8'd0);
    qos_trial("round robin again", {2'd0, 2'd0, 2'd0, 2'd0}, 8'h00, 8'd0);
    qos_trial("round robin in the top class", {2'd3, 2'd0, 2'd3, 2'd3}, 8'h00, 8'd0);
    reservation_trials(8'h0F, 3'd3);
    swap_roles(8'hF0, 32'h7654_7654);
    requests_behind_replies();

    // with the roles swapped the far end reads through vcs 0 to 3, and half the beats fail at m_axi
    memory.read_error_percent = 50;
    for (int index = 0; index < 24; index++)
      far_send(stimuli.random_burst(0, 4'd0, BURST_INCR, 16, 3'(index % 4), 1), index < 16 ? 0 : index);
    wait_quiet(20000);

    // a two-frame write on each of vcs 0 to 3, whose write responses leave from this end's master
    for (int index = 0; index < 4; index++) begin
      swapped_writes.push_back(stimuli.random_burst(1, 4'd0, BURST_INCR, 40, 3'd3, 1));
      far_send(swapped_writes[index], index);
    end
    wait_quiet(20000);
    foreach (swapped_writes[index])
      if (!swapped_writes[index].done || swapped_writes[index].outcome != RESP_OKAY)
        fail($sformatf("qos: far write on vc %0d, where this end is target, ended with done %0d response %0d",
                       swapped_writes[index].vc, swapped_writes[index].done, swapped_writes[index].outcome));
    memory.read_error_percent = 8;
    swap_roles(8'h0F, 32'h3210_3210);
    reg_write(REG_TIMEOUT, 32'h400);
    for (int vc = 0; vc < 4; vc++) reg_write(REG_QOS + 8'(4 * vc), 32'h0);
    mixed_traffic(1500, 64, 1);
    read_back(20);
    wait_quiet(20000);
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] pattern;
    int values[EVENTS];

    // reset values, with the link running
    reg_read(REG_STATUS, value);
    if (value != 32'h0000_0F02) fail($sformatf("STATUS %08h, expected 00000F02", value));
    reg_read(REG_CTRL, value);
    if (value != 0) fail($sformatf("CTRL reads %08h", value));
    check_registers("reset values");
    read_counters(values);
    foreach (values[index]) if (values[index] != 0) fail($sformatf("COUNT%0d reads %0d after reset", index, values[index]));

    // every read/write register with patterns, unused bits ignored
    foreach (register_expected[address]) begin
      if (address == REG_ROLE || address == REG_TIMEOUT) continue;
      pattern = $urandom;
      reg_write(address, pattern);
      reg_read(address, value);
      if (value != (pattern & register_mask(address))) fail($sformatf("register %02h reads %08h after writing %08h", address, value, pattern));
      reg_write(address, ~pattern);
      reg_read(address, value);
      if (value != (~pattern & register_mask(address))) fail($sformatf("register %02h reads %08h after writing %08h", address, value, ~pattern));
    end
    reg_write(REG_ROLE, 32'hFFFF_FF0F);
    reg_write(REG_TIMEOUT, 32'hFFFF_0400);
    reg_write(REG_IDMAP0, 32'h3210_3210);
    reg_write(REG_IDMAP1, 32'h3210_3210);
    for (int vc = 0; vc < 8; vc++) reg_write(REG_QOS + 8'(4 * vc), 32'h0);
    check_registers("after patterns");
    reg_write(REG_ROLE, 32'h0000_00A5);
    reg_read(REG_ROLE, value);
    if (value != 32'hA5) fail($sformatf("ROLE reads %08h after writing A5", value));
    reg_write(REG_ROLE, 32'h0F);

    // read-only and unmapped addresses
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_read(REG_STATUS, value);
    if (value != 32'h0000_0F02) fail($sformatf("STATUS %08h after a write, expected 00000F02", value));
    for (int address = 8'h18; address < 8'h20; address += 4) begin
      reg_write(8'(address), 32'hFFFF_FFFF);
      reg_read(8'(address), value);
      if (value != 0) fail($sformatf("unmapped address %02h reads %08h", address, value));
    end
    for (int address = 8'h70; address < 256; address += 4) begin
      reg_write(8'(address), 32'hFFFF_FFFF);
      reg_read(8'(address), value);
      if (value != 0) fail($sformatf("unmapped address %02h reads %08h", address, value));
    end
    check_registers("after unmapped writes");

    // the id map steers traffic: ids onto vcs 4 to 7 are refused
    reg_write(REG_IDMAP0, 32'h7654_3210);
    reg_write(REG_IDMAP1, 32'h0123_4567);
    mixed_traffic(1500, 32, 0);
    read_back(20);
    wait_quiet(20000);
    reg_write(REG_IDMAP0, 32'h3210_3210);
    reg_write(REG_IDMAP1, 32'h3210_3210);

    // counters: make events, read, clear by writing
    far.timeouts_are_errors = 0;
    counter_baseline();
    inject("lrx data corrupt", 1, WORD_DATA, 0, 0);
    inject("lrx fct corrupt", 1, WORD_FCT, 0, 0);
    read_counters(values);
    if (values[EV_RX_CRC] == 0 || values[EV_RX_CTRL_CRC] == 0) fail("counters did not advance");
    for (int index = 0; index < EVENTS; index++) begin
      reg_write(REG_COUNT + 8'(4 * index), 32'h0);
      reg_read(REG_COUNT + 8'(4 * index), value);
      if (value != 0) fail($sformatf("COUNT%0d reads %08h after the clearing write", index, value));
    end
    counter_baseline();

    // invalid words drive the framing counter past 8192 and on to its limit, read while it moves
    flood_counter();
    counter_baseline();
    check_registers("end");
  endtask

  task automatic flood_counter();
    logic [31:0] value;
    int start;
    int words_before;
    int words_after;
    int previous;
    int reads;
    int lag;
    int lag_least = 1000;
    int lag_most = 0;
    int lag_floor;
    logic [7:0] address;
    // the value is taken at the access; the acknowledge then crosses two flip-flops on reg_clk and this
    // bench sees reg_ack one reg_clk edge after it rises, so the value trails by three reg_clk periods
    lag_floor = int'(3.0 * 40.0 / period_ns);
    address = REG_COUNT + 8'(4 * EV_RX_FRAMING);
    reg_write(address, 32'h0);
    start = far.flood_words;
    far.flood = 1;
    previous = 0;
    reads = 0;
    while (far.flood_words - start < 9000) begin
      words_before = far.flood_words - start;
      reg_read(address, value);
      words_after = far.flood_words - start;
      reads++;
      lag = job_ack_flood - start - int'(value);
      if (lag < lag_least) lag_least = lag;
      if (lag > lag_most) lag_most = lag;
      if (lag < lag_floor)
        fail($sformatf("COUNT4 read %0d trails the invalid words by only %0d at reg_ack, so it was not taken at the access", value, lag));
      if (int'(value) < previous || int'(value) > words_after || int'(value) + 8 < words_before)
        fail($sformatf("COUNT4 read %0d during the flood, between %0d and %0d invalid words, after reading %0d", value, words_before, words_after, previous));
      previous = int'(value);
    end
    far.flood = 0;
    wait_cycles(40);
    reg_read(address, value);
    if (value != 32'(far.flood_words - start))
      fail($sformatf("COUNT4 reads %0d words_after %0d invalid words", value, far.flood_words - start));
    far.flood = 1;
    while (far.flood_words - start < 65600) wait_cycles(100);
    far.flood = 0;
    wait_cycles(40);
    reg_read(address, value);
    if (value != 32'h0000_FFFF) fail($sformatf("COUNT4 reads %08h words_after %0d invalid words, expected FFFF", value, far.flood_words - start));
    $display("flood: %0d invalid words, %0d reads while counting, read values %0d to %0d words behind reg_ack",
             far.flood_words - start, reads, lag_least, lag_most);
    reg_write(address, 32'h0);
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    bit acked;
    longint start;
    traffic.valid_percent = 100;
    far.latency_min = 1500;
    far.latency_max = 2000;

    // a read waits at the far end while the core resets, with traffic both ways
    traffic.push(stimuli.random_burst(0, 4'd1, BURST_INCR, 40, 3'd3, 0));
    wait_cycles(300);
    mixed_traffic(500, 64, 1);
    far.latency_min = 2;
    far.latency_max = 40;
    if (far.frames_received == 0) fail("no frame reached the far end before the reset");
    reg_write(REG_TIMEOUT, 32'h123);
    reset_core(20);

    // an access in the first cycle after the reset ends
    send(stimuli.random_burst(1, 4'd2, BURST_INCR, 8, 3'd3, 0));
    traffic.push(stimuli.random_burst(0, 4'd3, BURST_INCR, 8, 3'd3, 0));
    wait_link(6000);
    wait_quiet(30000);
    check_registers("after the core reset");
    mixed_traffic(2000, 64, 1);
    read_back(40);
    wait_quiet(30000);

    // a restart while the master holds write bursts: the rest of their w beats carry no strobes
    memory.ready_percent = 4;
    for (int index = 0; index < 4; index++) far_send(stimuli.random_burst(1, 4'd0, BURST_INCR, 80, 3'd3, 1), index);
    start = cycle;
    while (memory.write_bursts.size() < 2 && cycle - start < 4000) wait_cycles(5);
    if (memory.write_bursts.size() < 2) fail("the master never held two write bursts");
    wait_cycles(40);
    far.restart_request = 1;
    wait_cycles(10);
    wait_link(6000);
    memory.ready_percent = 70;
    wait_quiet(30000);
    if (memory.flushed_beats == 0) fail("no W beat came after the restart");
    $display("core_reset: %0d W beats after the restart", memory.flushed_beats);

    // every place has just answered OKAY, so one that the restart left alone would answer OKAY again
    write_places_full();
    restart_with_writes_waiting("every place waiting", WRITE_TAGS, 0);
    restart_with_writes_waiting("held and answered", 3, 3);

    // a register access that waits out a core reset
    fork
      begin
        wait_cycles(3);
        reset_core(60);
      end
      begin
        wait_cycles(1);
        reg_access(0, REG_ROLE, 0, value, acked);
        if (value != 32'h0F) fail($sformatf("ROLE read across a core reset gave %08h", value));
      end
    join
    wait_link(6000);
    mixed_traffic(1000, 64, 1);
    wait_quiet(30000);
  endtask

  // with every response held at the far end the link carries WRITE_TAGS writes, and the next one
  // leaves only once a B has come back
  task automatic write_places_full();
    axi_burst bursts[$];
    int bready_before;
    int accepted_before;
    int done_before;
    int frames_before;
    int frames_seen;
    int on_link;
    longint start;
    longint settled;
    longint b_cycle;
    longint next_cycle;
    wait_quiet(20000);
    bready_before = traffic.bready_percent;
    traffic.bready_percent = 100;
    accepted_before = traffic.writes_accepted;
    done_before = traffic.writes_done;
    frames_before = far.frames_received;
    far.hold_replies = 1;
    for (int index = 0; index < WRITE_TAGS + 8; index++) begin
      bursts.push_back(plain_burst(1, 4'(index % 4), 1, 0));
      send(bursts[index]);
    end

    // until no write has reached the far end for 300 cycles
    start = cycle;
    settled = cycle;
    frames_seen = far.frames_received;
    while (cycle - settled < 300 && cycle - start < 6000) begin
      wait_cycles(1);
      if (far.frames_received != frames_seen) begin
        frames_seen = far.frames_received;
        settled = cycle;
      end
    end
    on_link = far.frames_received - frames_before;
    $display("write_places: %0d writes on the link and %0d AW handshakes at s_axi, every response held",
             on_link, traffic.writes_accepted - accepted_before);
    if (on_link != WRITE_TAGS)
      fail($sformatf("write_places: %0d writes reached the far end with every response held, expected %0d", on_link, WRITE_TAGS));
    if (traffic.writes_done != done_before) fail("write_places: a B came back before any response was sent");
    if (!s_awvalid) fail("write_places: no AW waiting at s_axi, so the places were never all taken");

    // one response out: one B, then one more write on the link
    far.replies_let_through = 1;
    start = cycle;
    b_cycle = -1;
    next_cycle = -1;
    while ((b_cycle < 0 || next_cycle < 0) && cycle - start < 3000) begin
      wait_cycles(1);
      if (b_cycle < 0 && traffic.writes_done != done_before) b_cycle = cycle;
      if (next_cycle < 0 && far.frames_received - frames_before > WRITE_TAGS) next_cycle = cycle;
    end
    if (b_cycle < 0) fail("write_places: no B after one response was sent");
    else if (next_cycle < 0) fail($sformatf("write_places: no write reached the far end after the B at cycle %0d", b_cycle));
    else if (next_cycle <= b_cycle)
      fail($sformatf("write_places: write %0d reached the far end at cycle %0d, before the first B at cycle %0d", WRITE_TAGS + 1,
                     next_cycle, b_cycle));
    wait_cycles(300);
    if (far.frames_received - frames_before != WRITE_TAGS + 1 || traffic.writes_done != done_before + 1)
      fail($sformatf("write_places: %0d writes on the link and %0d B after one response, expected %0d and 1",
                     far.frames_received - frames_before, traffic.writes_done - done_before, WRITE_TAGS + 1));
    far.replies_let_through = 0;
    far.hold_replies = 0;
    wait_quiet(20000);
    foreach (bursts[index])
      if (!bursts[index].done || bursts[index].outcome != RESP_OKAY)
        fail($sformatf("write_places: write %0d ended with done %0d BRESP %0d", index, bursts[index].done, bursts[index].outcome));
    traffic.bready_percent = bready_before;
  endtask

  // a CTRL restart finds writes awaiting B on vc 0, whose responses the far end still holds, and
  // writes on vc 1 behind them, whose responses the dut has acknowledged but cannot return yet
  task automatic restart_with_writes_waiting(string name, int held_count, int answered_count);
    axi_burst held[$];
    axi_burst answered[$];
    int bready_before;
    int done_before;
    bit settled;
    longint start;
    string outcomes;
    wait_quiet(20000);
    bready_before = traffic.bready_percent;
    traffic.bready_percent = 100;
    done_before = traffic.writes_done;
    outcomes = "";
    far.reply_hold = 8'h01;
    for (int index = 0; index < held_count || index < answered_count; index++) begin
      if (index < held_count) begin
        held.push_back(plain_burst(1, 4'd0, 1 + index % 4, 0));
        send(held[index]);
      end
      if (index < answered_count) begin
        answered.push_back(plain_burst(1, 4'd1, 1 + index % 4, 0));
        send(answered[index]);
      end
    end
    start = cycle;
    settled = 0;
    while (!settled && cycle - start < 4000) begin
      wait_cycles(1);
      settled = far.queued[1].size() == 0 && far.unacked.size() == 0;
      foreach (held[index]) settled &= held[index].sent;
      foreach (answered[index]) settled &= answered[index].sent;
    end
    wait_cycles(100);
    if (!settled) fail($sformatf("restart_waiting: %s: the writes and the responses on vc 1 never settled", name));
    if (traffic.writes_done != done_before) fail($sformatf("restart_waiting: %s: a B came back ahead of the oldest write", name));

    expect_restart(channel);
    reg_write(REG_CTRL, 32'h1);
    wait_link(6000);
    far.reply_hold = 8'h00;
    wait_quiet(20000);
    foreach (held[index])
      if (!held[index].done || held[index].outcome != RESP_SLVERR)
        fail($sformatf("restart_waiting: %s: write %0d on vc 0, its response never sent, ended with done %0d BRESP %0d, expected SLVERR",
                       name, index, held[index].done, held[index].outcome));
    foreach (answered[index])
      if (!answered[index].done) fail($sformatf("restart_waiting: %s: write %0d on vc 1 never got its B", name, index));
      else if (answered[index].outcome != RESP_OKAY)
        fail($sformatf("restart_waiting: %s: write %0d on vc 1, answered OKAY before the restart, ended with BRESP %0d",
                       name, index, answered[index].outcome));
    foreach (answered[index]) outcomes = {outcomes, $sformatf(" %0d", answered[index].outcome)};
    if (answered_count != 0) $display("restart_waiting: %s: BRESP%s for the writes on vc 1 whose responses had arrived", name, outcomes);
    traffic.bready_percent = bready_before;
  endtask

  // reset of the register port alone at a given reg_clk edge of a write
  task automatic port_reset_during(int edge_index, logic [7:0] address, logic [31:0] data);
    logic [31:0] value;
    logic [31:0] old_value;
    int edges;
    old_value = register_expected[address];
    @(posedge reg_clk);
    reg_we <= 1;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1;
    edges = 0;
    while (edges < edge_index) begin
      @(posedge reg_clk);
      edges++;
      if (reg_ack) reg_req <= 0;
    end
    #7;
    reg_rst_n = 0;
    reg_req <= 0;
    repeat (3) @(posedge reg_clk);
    #5;
    reg_rst_n = 1;

    // an access in the first cycle after the reset ends
    reg_read(address, value);
    if (value != old_value && value != (data & register_mask(address)))
      fail($sformatf("register port reset at edge %0d: register %02h reads %08h, expected %08h or %08h", edge_index, address,
                     value, old_value, data & register_mask(address)));
    register_expected[address] = value;
    if (address == REG_IDMAP0) traffic.id_map[31:0] = value;
  endtask

  task automatic run_reg_reset();
    traffic.valid_percent = 90;
    fork
      mixed_traffic(9000, 64, 1);
      begin
        for (int edge_index = 0; edge_index < 14; edge_index++) begin
          port_reset_during(edge_index, REG_QOS + 8'(4 * (edge_index % 8)), 32'h0000_5502 ^ 32'(edge_index << 8));
          check_registers($sformatf("register port reset at edge %0d", edge_index));
        end
      end
    join
    read_back(40);
    wait_quiet(30000);
  endtask

  // directed cases

  task automatic wait_done(axi_burst burst, int limit);
    longint start;
    start = cycle;
    while (!burst.done && cycle - start < limit) wait_cycles(1);
  endtask

  task automatic read_register(logic [7:0] address, output int value);
    logic [31:0] data;
    reg_read(address, data);
    value = int'(data[15:0]);
  endtask

  // a dma on id 0 gives 16 of 32 W beats, then waits for a read on the same id before giving the rest
  task automatic run_case_dma_read();
    axi_burst source;
    axi_burst write;
    axi_burst read;
    longint start;
    traffic.valid_percent = 100;
    traffic.bready_percent = 100;
    traffic.rready_percent = 100;
    source = stimuli.make_burst(1, 4'd0, 16, 3'd3, BURST_INCR, stimuli.take_page(0), 0);
    send(source);
    wait_quiet(20000);

    traffic.w_allowed = 16;
    write = stimuli.make_burst(1, 4'd0, 32, 3'd3, BURST_INCR, stimuli.take_page(0), 0);
    send(write);
    start = cycle;
    while (write.beats_done < 16 && cycle - start < 2000) wait_cycles(1);
    if (write.beats_done != 16) fail($sformatf("dma_read: %0d of 16 W beats taken", write.beats_done));
    wait_cycles(100);
    read = stimuli.make_burst(0, 4'd0, 16, 3'd3, BURST_INCR, source.address, 0);
    traffic.push(read);
    wait_done(read, 4000);
    if (!read.done)
      fail($sformatf("dma_read: read on id 0 not complete %0d cycles after it was queued, with its write burst at 16 of 32 W beats",
                     cycle - start));
    else $display("dma_read: read complete %0d cycles after AR, write burst at 16 of 32 W beats", cycle - read.accept_cycle);
    traffic.w_allowed = -1;
    wait_quiet(20000);
    if (!write.done || write.outcome != RESP_OKAY) fail($sformatf("dma_read: write ended with done %0d BRESP %0d", write.done, write.outcome));
    read_back(2);
    wait_quiet(20000);
  endtask

  // both ends reach READY within one link delay of each other, so their READY words cross
  task automatic run_case_ready_echo();
    longint apart;
    apart = far.far_ready_entry - far.dut_ready_entry;
    if (apart < 0) apart = -apart;
    $display("ready_echo: far end READY at %0d, DUT READY at %0d, both RUN at %0d, one-way delay %0d", far.far_ready_entry,
             far.dut_ready_entry, far.both_run_cycle, far.link_delay);
    if (far.far_ready_entry < 0 || far.dut_ready_entry < 0 || apart >= far.link_delay)
      fail($sformatf("ready_echo: the ends entered READY %0d cycles apart, the case needs less than %0d", apart, far.link_delay));
    mixed_traffic(1500, 32, 1);
    wait_quiet(20000);
    wait_cycles(2000);
    $display("ready_echo: DUT sent %0d READY after both ran (%0d with answer 0), %0d answers in all, for %0d READY with answer 0 received in RUN",
             far.dut_ready_after_run, far.dut_ready_zero_after_run, far.dut_ready_answers, far.ready_zero_into_run);
    if (far.ready_zero_into_run == 0) fail("ready_echo: no READY with answer 0 reached the DUT in RUN, so the case did not arise");
    else if (far.dut_ready_answers == 0) fail("ready_echo: the DUT never answered a READY with answer 0 received in RUN");
    if (far.dut_ready_zero_after_run != 0) fail($sformatf("ready_echo: DUT sent %0d READY with answer 0 after both ends ran", far.dut_ready_zero_after_run));
    if (far.dut_ready_answers > far.ready_zero_into_run)
      fail($sformatf("ready_echo: DUT sent %0d READY answers for %0d READY with answer 0 received in RUN", far.dut_ready_answers, far.ready_zero_into_run));
    if (far.dut_ready_after_run_last > far.both_run_cycle + 2 * far.link_delay + 64)
      fail($sformatf("ready_echo: DUT sent READY at cycle %0d, %0d cycles after both ends ran", far.dut_ready_after_run_last,
                     far.dut_ready_after_run_last - far.both_run_cycle));
  endtask

  // the far end restarts while the master holds beat 11 of a 27-beat write and wready is low
  task automatic run_case_restart_wready();
    axi_burst near_write;
    axi_burst cut;
    axi_burst later[$];
    logic [31:0] address;
    longint start;
    int credit_base;
    int tag_base;
    int credit_after;
    int tag_after;
    int far_credit_base;
    int strobed;
    traffic.valid_percent = 100;
    memory.ready_percent = 100;
    memory.latency_max = 4;
    read_register(REG_COUNT + 8'(4 * EV_RX_CREDIT), credit_base);
    read_register(REG_COUNT + 8'(4 * EV_UNKNOWN_TAG), tag_base);
    far_credit_base = int'(far.far_rx.events[EV_RX_CREDIT]);

    // the dut's own write waits for its response over the restart
    far.hold_replies = 1;
    near_write = stimuli.make_burst(1, 4'd1, 8, 3'd3, BURST_INCR, stimuli.take_page(0), 0);
    send(near_write);
    memory.w_hold_after = 10;
    memory.w_hold_cycles = 300;
    cut = stimuli.make_burst(1, 4'd0, 27, 3'd3, BURST_INCR, stimuli.take_page(1), 0);
    far_send(cut, 0);
    start = cycle;
    while (memory.hold_burst == null && cycle - start < 3000) wait_cycles(1);
    if (memory.hold_burst == null) begin
      fail("restart_wready: the master never reached beat 11 of the write");
      return;
    end
    wait_cycles(20);
    far.restart_request = 1;
    wait_cycles(2);
    for (int index = 0; index < 4; index++) begin
      later.push_back(stimuli.make_burst(1, 4'd0, (index == 1) ? 60 : 27, 3'd3, BURST_INCR, stimuli.take_page(1), 0));
      far_send(later[index], 0);
    end
    far.hold_replies = 0;
    memory.ready_percent = 20;
    wait_link(6000);
    start = cycle;
    while (memory.hold_burst.beat < 27 && cycle - start < 4000) wait_cycles(1);
    memory.ready_percent = 70;
    if (memory.hold_burst.beat < 27) fail($sformatf("restart_wready: the cut burst stopped at beat %0d, WLAST never reached", memory.hold_burst.beat));
    wait_quiet(30000);

    // no beat after the one held at the restart carries a strobe, so the old bytes keep their first values
    strobed = 0;
    for (int beat = 11; beat < memory.hold_burst.strobes.size(); beat++) if (memory.hold_burst.strobes[beat] != 0) strobed++;
    if (strobed != 0) fail($sformatf("restart_wready: %0d of beats 12 to 27 of the cut burst carry strobes", strobed));
    for (int beat = 11; beat < 27; beat++) begin
      address = cut.beat_address(beat);
      for (int lane = 0; lane < 8; lane++)
        if (memory.memory.read_byte({address[31:3], 3'b000} + 32'(lane)) != initial_byte({address[31:3], 3'b000} + 32'(lane), 8'hA5))
          fail($sformatf("restart_wready: byte %08h of beat %0d of the cut burst was written", {address[31:3], 3'b000} + 32'(lane), beat));
    end
    if (!near_write.done || near_write.outcome != RESP_SLVERR)
      fail($sformatf("restart_wready: the DUT's outstanding write ended with done %0d BRESP %0d, expected SLVERR", near_write.done, near_write.outcome));
    if (!cut.done || cut.outcome != RESP_SLVERR)
      fail($sformatf("restart_wready: the far end's cut write ended with done %0d response %0d, expected SLVERR", cut.done, cut.outcome));
    foreach (later[index])
      if (!later[index].done || later[index].outcome != RESP_OKAY)
        fail($sformatf("restart_wready: write %0d after the restart ended with done %0d response %0d", index, later[index].done, later[index].outcome));
    read_register(REG_COUNT + 8'(4 * EV_RX_CREDIT), credit_after);
    read_register(REG_COUNT + 8'(4 * EV_UNKNOWN_TAG), tag_after);
    if (credit_after != credit_base || tag_after != tag_base)
      fail($sformatf("restart_wready: DUT counted %0d credit errors and %0d unknown tags", credit_after - credit_base, tag_after - tag_base));
    if (int'(far.far_rx.events[EV_RX_CREDIT]) != far_credit_base)
      fail($sformatf("restart_wready: far end counted %0d credit errors", int'(far.far_rx.events[EV_RX_CREDIT]) - far_credit_base));
    $display("restart_wready: cut burst strobes %p", memory.hold_burst.strobes);
  endtask

  // one step of an exclusive increment from the far end, on a vc of its choice
  function automatic axi_burst far_exclusive(bit write, logic [3:0] id, logic [2:0] vc, logic [31:0] address, logic [63:0] value);
    axi_burst burst;
    burst = stimuli.make_burst(write, id, 1, 3'd3, BURST_INCR, address, 0);
    burst.lock = 1;
    burst.data[0] = value;
    burst.vc = vc;
    channel.far_bursts.push_back(burst);
    return burst;
  endfunction

  function automatic void check_exclusive(string name, axi_burst burst, logic [1:0] response, bit check_data, logic [63:0] value);
    if (!burst.done) fail($sformatf("exclusive: %s did not complete", name));
    else if (burst.outcome != response) fail($sformatf("exclusive: %s got response %0d, expected %0d", name, burst.outcome, response));
    else if (check_data && (burst.outcome_data.size() == 0 || burst.outcome_data[0] != value))
      fail($sformatf("exclusive: %s read %016h, expected %016h", name, burst.outcome_data.size() ? burst.outcome_data[0] : 64'h0, value));
  endfunction

  // exclusive increments by ids 1 and 2 on one vc, where id 1's write is stale once id 2 has written
  task automatic run_case_exclusive();
    axi_burst step[6];
    axi_burst shared[$];
    logic [31:0] address;
    logic [63:0] value;
    traffic.valid_percent = 100;
    traffic.bready_percent = 100;
    traffic.rready_percent = 100;

    // far end to the dut's master, both ids on vc 4
    address = stimuli.take_page(1);
    address = {8'h0C, 4'h0, address[19:0]};
    value = memory.memory.read_beat(address);
    step[0] = far_exclusive(0, 4'd1, 3'd4, address, 0);
    step[1] = far_exclusive(0, 4'd2, 3'd4, address, 0);
    step[2] = far_exclusive(1, 4'd2, 3'd4, address, value + 1);
    step[3] = far_exclusive(0, 4'd2, 3'd4, address, 0);
    step[4] = far_exclusive(1, 4'd1, 3'd4, address, value + 1);
    step[5] = far_exclusive(1, 4'd2, 3'd4, address, value + 2);
    wait_quiet(20000);
    check_exclusive("far read id 1", step[0], RESP_EXOKAY, 1, value);
    check_exclusive("far read id 2", step[1], RESP_EXOKAY, 1, value);
    check_exclusive("far write id 2", step[2], RESP_EXOKAY, 0, 0);
    check_exclusive("far read id 2 again", step[3], RESP_EXOKAY, 1, value + 1);
    check_exclusive("far stale write id 1", step[4], RESP_OKAY, 0, 0);
    check_exclusive("far write id 2 again", step[5], RESP_EXOKAY, 0, 0);
    if (memory.memory.read_beat(address) != value + 2)
      fail($sformatf("exclusive: m_axi counter %016h after two increments of %016h", memory.memory.read_beat(address), value));

    // one id on two vcs at once: the master lets only one vc have it outstanding
    memory.latency_min = 150;
    memory.latency_max = 200;
    memory.read_error_percent = 0;
    for (int index = 0; index < 4; index++) begin
      shared.push_back(stimuli.random_burst(index >= 2, 4'd3, BURST_INCR, 8, 3'd3, 1));
      shared[index].lock = 0;
      shared[index].vc = 3'(5 + index % 2);
      channel.far_bursts.push_back(shared[index]);
    end
    wait_quiet(20000);
    memory.latency_min = 1;
    memory.latency_max = 30;
    memory.read_error_percent = 8;
    foreach (shared[index]) if (!shared[index].done || shared[index].outcome != RESP_OKAY)
      fail($sformatf("exclusive: id 3 %s on vc %0d ended with done %0d response %0d", shared[index].write ? "write" : "read",
                     shared[index].vc, shared[index].done, shared[index].outcome));

    // dut's slave to the far end, ids 1 and 2 both on vc 1, one step at a time
    reg_write(REG_IDMAP0, 32'h3210_3110);
    address = stimuli.take_page(0);
    address = {8'h0C, 4'h8, address[19:0]};
    value = far.far_memory.read_beat(address);
    step[0] = stimuli.make_burst(0, 4'd1, 1, 3'd3, BURST_INCR, address, 0);
    step[1] = stimuli.make_burst(0, 4'd2, 1, 3'd3, BURST_INCR, address, 0);
    step[2] = stimuli.make_burst(1, 4'd2, 1, 3'd3, BURST_INCR, address, 0);
    step[3] = stimuli.make_burst(0, 4'd2, 1, 3'd3, BURST_INCR, address, 0);
    step[4] = stimuli.make_burst(1, 4'd1, 1, 3'd3, BURST_INCR, address, 0);
    step[5] = stimuli.make_burst(1, 4'd2, 1, 3'd3, BURST_INCR, address, 0);
    step[2].data[0] = value + 1;
    step[4].data[0] = value + 1;
    step[5].data[0] = value + 2;
    step[2].forced_response = RESP_EXOKAY;
    step[4].forced_response = RESP_OKAY;
    step[5].forced_response = RESP_EXOKAY;
    foreach (step[index]) begin
      step[index].lock = 1;
      if (step[index].write) send(step[index]);
      else traffic.push(step[index]);
      wait_done(step[index], 3000);
    end
    wait_quiet(20000);
    check_exclusive("near read id 1", step[0], RESP_EXOKAY, 1, value);
    check_exclusive("near read id 2", step[1], RESP_EXOKAY, 1, value);
    check_exclusive("near write id 2", step[2], RESP_EXOKAY, 0, 0);
    check_exclusive("near read id 2 again", step[3], RESP_EXOKAY, 1, value + 1);
    check_exclusive("near stale write id 1", step[4], RESP_OKAY, 0, 0);
    check_exclusive("near write id 2 again", step[5], RESP_EXOKAY, 0, 0);
    if (far.far_memory.read_beat(address) != value + 2)
      fail($sformatf("exclusive: far counter %016h after two increments of %016h", far.far_memory.read_beat(address), value));
    reg_write(REG_IDMAP0, 32'h3210_3210);
    mixed_traffic(1500, 32, 1);
    wait_quiet(20000);
  endtask

  // id 5 onto vc 5, where this end is target, so its requests end at once with SLVERR
  task automatic run_case_target_vc();
    axi_burst refused[$];
    axi_burst held;
    axi_burst later_read;
    axi_burst others[$];
    int reads_before;
    int frames_before;
    int kind_before;
    int accepted_before;
    longint start;
    traffic.valid_percent = 100;
    traffic.bready_percent = 100;
    traffic.rready_percent = 100;
    for (int index = 0; index < 4; index++) send(stimuli.random_burst(1, 4'(1 + index % 2), BURST_INCR, 16, 3'd3, 0));
    wait_quiet(20000);
    frames_before = far.dut_new_frames[5];
    kind_before = int'(far.far_rx.events[EV_RX_KIND]);
    reg_write(REG_IDMAP0, 32'h3250_3210);

    // twenty reads and twenty writes on id 5 back to back, then reads on ids 1 and 2
    for (int index = 0; index < 20; index++) begin
      refused.push_back(stimuli.random_burst(0, 4'd5, BURST_INCR, 1 + $urandom_range(31), 3'd3, 0));
      traffic.push(refused[$]);
      refused.push_back(stimuli.random_burst(1, 4'd5, BURST_INCR, 1 + $urandom_range(31), 3'd3, 0));
      traffic.push(refused[$]);
    end
    for (int index = 0; index < 4; index++) begin
      others.push_back(stimuli.make_burst(0, 4'(1 + index % 2), 16, 3'd3, BURST_INCR, written[index].address, 0));
      traffic.push(others[index]);
    end
    start = cycle;
    while (!others[3].done && cycle - start < 5000) wait_cycles(10);
    foreach (others[index]) if (!others[index].done)
      fail($sformatf("target_vc: read %0d on id %0d not complete %0d cycles after 40 refused requests", index, others[index].id, cycle - start));
    wait_quiet(20000);
    foreach (refused[index]) if (!refused[index].done || refused[index].outcome != RESP_SLVERR)
      fail($sformatf("target_vc: %s on id 5 ended with done %0d response %0d", refused[index].text(), refused[index].done, refused[index].outcome));

    // a read waits for its reply on vc 1 while sixteen refused reads and a read on id 2 arrive
    far.hold_replies = 1;
    held = stimuli.make_burst(0, 4'd1, 16, 3'd3, BURST_INCR, written[0].address, 0);
    traffic.push(held);
    wait_cycles(300);
    accepted_before = traffic.reads_accepted;
    for (int index = 0; index < 16; index++) traffic.push(stimuli.random_burst(0, 4'd5, BURST_INCR, 1, 3'd3, 0));
    others.push_back(stimuli.make_burst(0, 4'd2, 4, 3'd3, BURST_INCR, written[1].address, 0));
    traffic.push(others[$]);
    wait_cycles(600);
    if (traffic.reads_accepted - accepted_before != 17)
      fail($sformatf("target_vc: %0d of 17 ARs taken while a read waited for its reply, so refused reads hold trackers",
                     traffic.reads_accepted - accepted_before));
    far.hold_replies = 0;
    wait_quiet(20000);

    // a read waits for its reply on vc 1, the map moves id 1 to vc 5, and a refused read of id 1 follows
    far.hold_replies = 1;
    held = stimuli.make_burst(0, 4'd1, 16, 3'd3, BURST_INCR, written[0].address, 0);
    traffic.push(held);
    wait_cycles(300);
    reg_write(REG_IDMAP0, 32'h3250_3250);
    reads_before = traffic.reads_done;
    later_read = stimuli.make_burst(0, 4'd1, 4, 3'd3, BURST_INCR, written[1].address, 0);
    traffic.push(later_read);
    wait_cycles(600);
    if (traffic.reads_done != reads_before) fail("target_vc: a read of id 1 returned while an older read of id 1 awaited its reply");
    far.hold_replies = 0;
    wait_quiet(20000);
    if (!held.done || !later_read.done || later_read.outcome != RESP_SLVERR)
      fail($sformatf("target_vc: read on vc 1 done %0d, refused read of id 1 done %0d response %0d", held.done, later_read.done,
                     later_read.outcome));
    if (far.dut_new_frames[5] != frames_before) fail($sformatf("target_vc: %0d frames sent on vc 5", far.dut_new_frames[5] - frames_before));
    if (int'(far.far_rx.events[EV_RX_KIND]) != kind_before) fail("target_vc: the far end received frames of the wrong kind");
    reg_write(REG_IDMAP0, 32'h3210_3210);
    written = {};
  endtask

  // id 2 writes 1 to an address on vc 1, the map moves id 2 to vc 5, and id 2 writes 2 there
  task automatic run_case_id_remap();
    axi_burst first;
    axi_burst second;
    axi_burst check;
    logic [31:0] address;
    longint start;
    int accepted_before;
    traffic.valid_percent = 100;
    reg_write(REG_ROLE, 32'h33);
    set_role(8'h33);
    expect_restart(channel);
    reg_write(REG_CTRL, 32'h1);
    wait_link(6000);
    reg_write(REG_IDMAP0, 32'h3210_3110);

    // vc 1's requests wait at the far end, so the first write stays unperformed
    address = stimuli.take_page(0) + 32'h100;
    far.perform_hold = 8'h02;
    first = stimuli.make_burst(1, 4'd2, 1, 3'd3, BURST_INCR, address, 0);
    first.data[0] = 64'h1;
    send(first);
    start = cycle;
    while (far.held_requests.size() == 0 && cycle - start < 2000) wait_cycles(1);
    if (far.held_requests.size() == 0) fail("id_remap: the first write never reached the far end");
    reg_write(REG_IDMAP0, 32'h3210_3510);
    accepted_before = traffic.writes_accepted;
    second = stimuli.make_burst(1, 4'd2, 1, 3'd3, BURST_INCR, address, 0);
    second.data[0] = 64'h2;
    send(second);
    wait_cycles(1500);
    $display("id_remap: second AW %s while the first write awaited its B", traffic.writes_accepted != accepted_before ? "taken" : "held");
    far.perform_hold = 8'h00;
    wait_quiet(20000);
    if (!first.done || !second.done) fail("id_remap: a write did not complete");
    if (far.far_memory.read_beat(address) != 64'h2)
      fail($sformatf("id_remap: address %08h holds %016h after writes of 1 on vc 1 and 2 on vc 5, expected 2", address, far.far_memory.read_beat(address)));
    check = stimuli.make_burst(0, 4'd0, 1, 3'd3, BURST_INCR, address, 0);
    traffic.push(check);
    wait_quiet(20000);
    if (!check.done || check.outcome_data.size() != 1 || check.outcome_data[0] != 64'h2)
      fail($sformatf("id_remap: read back %016h, expected 2", check.outcome_data.size() ? check.outcome_data[0] : 64'h0));

    set_role(8'h0F);
    reg_write(REG_ROLE, 32'h0F);
    expect_restart(channel);
    reg_write(REG_CTRL, 32'h1);
    wait_link(6000);
    reg_write(REG_IDMAP0, 32'h3210_3210);
    mixed_traffic(1000, 32, 1);
    wait_quiet(20000);
  endtask

  // link restarts over a link delay well inside the quiet time, each judged by the far end's restart watch
  typedef enum int {RESTART_CORE, RESTART_CTRL, RESTART_INIT} restart_kind_t;

  function automatic axi_burst plain_burst(bit write, logic [3:0] id, int beats, bit near);
    axi_burst burst;
    burst = stimuli.make_burst(write, id, beats, 3'd3, BURST_INCR, stimuli.take_page(near), 0);
    burst.lock = 0;
    return burst;
  endfunction

  task automatic wait_model_state(logic [1:0] state, int limit);
    longint start;
    start = cycle;
    while (far.dut_rx.state != state && cycle - start < limit) wait_cycles(1);
    if (far.dut_rx.state != state) fail($sformatf("restart_delay: the DUT model never reached link state %0d", state));
  endtask

  task automatic restart_link_as(restart_kind_t kind);
    case (kind)
      RESTART_CORE: reset_core(4);
      RESTART_CTRL: begin
        expect_restart(channel);
        reg_write(REG_CTRL, 32'h1);
      end
      default: far.restart_request = 1;
    endcase
  endtask

  // Phase 0 restarts in traffic with a write and a read of the DUT awaiting their replies. Phases 1 and 2
  // follow an INIT from the far end and restart as the DUT's first READY leaves and as the DUT enters RUN,
  // while the far end's READY words of that start are still on their way.
  task automatic restart_round(string name, restart_kind_t kind, int phase);
    axi_burst held_write;
    axi_burst held_read;
    axi_burst near_write;
    axi_burst near_read;
    axi_burst far_write;
    axi_burst far_read;
    logic [31:0] status;
    longint start;
    int failures;
    int restarts;

    // traffic on both ends when the restart comes
    for (int index = 0; index < 3; index++) begin
      send(stimuli.any_burst(1, 4'($urandom_range(15)), 32, 0));
      traffic.push(stimuli.any_burst(0, 4'($urandom_range(15)), 32, 0));
      far_send(stimuli.any_burst($urandom_range(1), 4'd0, 32, 1), index);
    end
    if (phase == 0) begin
      far.hold_replies = 1;
      held_write = plain_burst(1, 4'd1, 8, 0);
      held_read = plain_burst(0, 4'd2, 16, 0);
      send(held_write);
      traffic.push(held_read);
      start = cycle;
      while (!(held_write.sent && held_read.sent) && cycle - start < 4000) wait_cycles(1);
      if (!(held_write.sent && held_read.sent)) fail($sformatf("restart_delay: %s: the held write and read never reached the far end", name));
      wait_cycles(20);
    end else begin
      far.restart_request = 1;
      wait_cycles(2);
      wait_model_state(STATE_INIT, 2000);

      // the DUT's first READY must leave, or the far end stays in READY and keeps its link
      if (phase == 1) begin
        start = cycle;
        while (far.watch_phase != STATE_READY && cycle - start < 6000) wait_cycles(1);
        if (far.watch_phase != STATE_READY) fail($sformatf("restart_delay: %s: no READY from the DUT", name));
      end else begin
        wait_model_state(STATE_RUN, 6000);
      end
    end

    failures = far.watch_failures;
    restarts = far.watch_restarts;
    restart_link_as(kind);
    far.hold_replies = 0;
    start = cycle;
    while ((far.watch_restarts == restarts || far.watch_pending) && cycle - start < 4000) wait_cycles(1);
    if (far.watch_restarts != restarts + 1 || far.watch_pending)
      fail($sformatf("restart_delay: %s: %0d DUT restarts seen, the last %s heard at the far end", name, far.watch_restarts - restarts,
                     far.watch_pending ? "not" : ""));

    // a far end still in INIT or READY keeps its link and does not restart, which the window would wait for
    channel.restart_pending = 0;
    wait_link(8000);
    wait_quiet(30000);
    reg_read(REG_STATUS, status);
    if (status[1:0] != 2'd2) fail($sformatf("restart_delay: %s: STATUS %08h, link not in RUN", name, status));
    $display("restart_delay: %s: DUT READY at +%0d, RUN at +%0d; %0d old words after the restart (%0d frames), the last at +%0d; %0d old INIT or READY with answer 0, the last at +%0d %s",
             name, far.watch_ready_cycle - far.watch_restart_cycle, far.watch_run_cycle - far.watch_restart_cycle, far.old_words,
             far.old_frames, far.old_word_last, far.old_start_words, far.old_start_last, far.old_start_text);
    if (far.watch_failures != failures) fail($sformatf("restart_delay: %s: the far end's restart watch failed", name));
    if (phase != 0 && far.old_start_words == 0 && kind != RESTART_INIT)
      fail($sformatf("restart_delay: %s: no INIT or READY of the link before reached the DUT after its restart, so the case did not arise", name));

    // a restart ends the DUT's outstanding transactions with SLVERR; a core reset loses them with the AXI4 ports
    if (phase == 0 && kind != RESTART_CORE) begin
      if (!held_write.done || held_write.outcome != RESP_SLVERR)
        fail($sformatf("restart_delay: %s: held write ended with done %0d BRESP %0d, expected SLVERR", name, held_write.done, held_write.outcome));
      if (!held_read.done || held_read.outcome != RESP_SLVERR)
        fail($sformatf("restart_delay: %s: held read ended with done %0d RRESP %0d, expected SLVERR", name, held_read.done, held_read.outcome));
    end

    // work after the restart completes with OKAY both ways
    near_write = plain_burst(1, 4'd3, 20, 0);
    send(near_write);
    far_write = plain_burst(1, 4'd0, 20, 1);
    far_send(far_write, 1);
    wait_quiet(30000);
    near_read = stimuli.make_burst(0, 4'd4, 20, 3'd3, BURST_INCR, near_write.address, 0);
    near_read.lock = 0;
    traffic.push(near_read);
    far_read = stimuli.make_burst(0, 4'd0, 20, 3'd3, BURST_INCR, far_write.address, 0);
    far_read.lock = 0;
    far_send(far_read, 1);
    wait_quiet(30000);
    if (!near_write.done || near_write.outcome != RESP_OKAY)
      fail($sformatf("restart_delay: %s: write after the restart ended with done %0d BRESP %0d", name, near_write.done, near_write.outcome));
    if (!far_write.done || far_write.outcome != RESP_OKAY)
      fail($sformatf("restart_delay: %s: far write after the restart ended with done %0d response %0d", name, far_write.done, far_write.outcome));
    if (!near_read.done || near_read.outcome != RESP_OKAY || near_read.outcome_data.size() != 20)
      fail($sformatf("restart_delay: %s: read after the restart ended with done %0d RRESP %0d", name, near_read.done, near_read.outcome));
    else foreach (near_read.outcome_data[beat]) if (near_read.outcome_data[beat] != near_write.data[beat])
      fail($sformatf("restart_delay: %s: read beat %0d gave %016h, written %016h", name, beat, near_read.outcome_data[beat], near_write.data[beat]));
    if (!far_read.done || far_read.outcome != RESP_OKAY || far_read.outcome_data.size() != 20)
      fail($sformatf("restart_delay: %s: far read after the restart ended with done %0d response %0d", name, far_read.done, far_read.outcome));
    else foreach (far_read.outcome_data[beat]) if (far_read.outcome_data[beat] != far_write.data[beat])
      fail($sformatf("restart_delay: %s: far read beat %0d gave %016h, written %016h", name, beat, far_read.outcome_data[beat], far_write.data[beat]));
  endtask

  task automatic run_case_restart_delay();
    traffic.valid_percent = 100;
    memory.read_error_percent = 0;
    far.blind_to_dut = 1;
    far.begin_restart_watch();
    restart_round("core reset in traffic", RESTART_CORE, 0);
    restart_round("CTRL restart in traffic", RESTART_CTRL, 0);
    restart_round("INIT from the far end in traffic", RESTART_INIT, 0);
    restart_round("core reset as the DUT enters READY", RESTART_CORE, 1);
    restart_round("CTRL restart as the DUT enters READY", RESTART_CTRL, 1);
    restart_round("core reset as the DUT enters RUN", RESTART_CORE, 2);
    restart_round("CTRL restart as the DUT enters RUN", RESTART_CTRL, 2);
    restart_round("INIT from the far end as the DUT enters RUN", RESTART_INIT, 2);
    $display("restart_delay: %0d restarts watched over a link delay of %0d cycles each way, %0d watch failures", far.watch_restarts,
             far.link_delay, far.watch_failures);
    $display("FIGURE restart_old_start_cycles %0d", far.old_start_last_all);
    mixed_traffic(1500, 32, 1);
    read_back(20);
    wait_quiet(30000);
  endtask

  // AW with its W beat and AR presented from the cycle after rst_n rises, then one to three cycles later;
  // each request is performed at the far end once the link runs, and answered OKAY
  task automatic run_case_first_request();
    axi_burst write;
    axi_burst read;
    longint released;
    logic [63:0] held;
    traffic.valid_percent = 100;
    traffic.bready_percent = 100;
    traffic.rready_percent = 100;
    traffic.w_before_aw = 1;
    for (int delay = 0; delay < 4; delay++) begin
      wait_quiet(20000);
      write = plain_burst(1, 4'd1, 1, 0);
      read = plain_burst(0, 4'd2, 1, 0);
      reset_core(6);
      released = traffic.cycle;
      repeat (delay) @(negedge clk);
      send(write);
      traffic.push(read);
      wait_link(6000);
      wait_done(write, 20000);
      wait_done(read, 20000);
      $display("first_request: requests presented %0d cycles after the release, AW taken at edge %0d, AR at edge %0d, BRESP %0d, RRESP %0d",
               delay, write.accept_cycle - released + 1, read.accept_cycle - released + 1, write.outcome, read.outcome);
      if (!write.done || write.outcome != RESP_OKAY)
        fail($sformatf("first_request: write on id 1 presented %0d cycles after rst_n rose ended with done %0d BRESP %0d, expected OKAY",
                       delay, write.done, write.outcome));
      held = far.far_memory.read_beat(write.address);
      if (held != write.data[0])
        fail($sformatf("first_request: far memory holds %016h at %08h after the write presented %0d cycles after rst_n rose, written %016h",
                       held, write.address, delay, write.data[0]));
      if (!read.done || read.outcome != RESP_OKAY)
        fail($sformatf("first_request: read on id 2 presented %0d cycles after rst_n rose ended with done %0d RRESP %0d, expected OKAY",
                       delay, read.done, read.outcome));
      else if (read.outcome_data.size() != 1 || read.outcome_data[0] != far.far_memory.read_beat(read.address))
        fail($sformatf("first_request: read presented %0d cycles after rst_n rose returned %016h, the far memory holds %016h", delay,
                       read.outcome_data.size() != 0 ? read.outcome_data[0] : 64'h0, far.far_memory.read_beat(read.address)));
    end
    traffic.w_before_aw = 0;
    mixed_traffic(1000, 32, 1);
    wait_quiet(20000);
  endtask

  // the lane layer holds ltx_ready low while the link restarts; the cycle standing at ltx stays until it moves
  task automatic ltx_hold_round(string name, restart_kind_t kind, bit in_frame);
    logic [63:0] held_data;
    logic [7:0]  held_flag;
    longint      held_cycle;
    longint      start;
    bit          holding;
    bit          withdrawn;
    wait_quiet(20000);
    if (in_frame) begin
      for (int index = 0; index < 3; index++) send(plain_burst(1, 4'(index), 27, 0));
      start = cycle;
      do @(negedge clk); while (!(ltx_valid && ltx_flag == 8'h00) && cycle - start < 3000);
    end else begin
      @(negedge clk);
    end
    far.ltx_hold = 1;

    // the first cycle that stands at ltx with ready low
    start = cycle;
    do @(negedge clk); while (!(ltx_valid && !ltx_ready) && cycle - start < 400);
    if (!(ltx_valid && !ltx_ready)) begin
      fail($sformatf("ltx_hold: %s: no cycle stood at ltx while ltx_ready was held low", name));
      far.ltx_hold = 0;
      return;
    end
    held_data = ltx_data;
    held_flag = ltx_flag;
    held_cycle = cycle;
    holding = 1;
    withdrawn = 0;
    fork
      begin
        // up to and including the cycle in which ready is high again
        while (holding || !ltx_ready) begin
          @(negedge clk);
          if (!withdrawn && (!ltx_valid || ltx_data != held_data || ltx_flag != held_flag)) begin
            withdrawn = 1;
            fail($sformatf("ltx_hold: %s: the cycle held at ltx since cycle %0d (%s, %s) was %s at cycle %0d, before ltx_ready took it",
                           name, held_cycle, word_text(held_data[31:0], held_flag[3:0]), word_text(held_data[63:32], held_flag[7:4]),
                           ltx_valid ? "replaced" : "withdrawn", cycle));
          end
        end
      end
      begin
        if (kind == RESTART_CTRL) begin
          expect_restart(channel);
          reg_write(REG_CTRL, 32'h1);
        end else begin
          far.restart_request = 1;
          start = cycle;
          wait_cycles(2);
          while (far.dut_rx.state == STATE_RUN && cycle - start < 200) wait_cycles(1);
        end
        wait_cycles(40);
        @(negedge clk);
        far.ltx_hold = 0;
        holding = 0;
      end
    join
    $display("ltx_hold: %s: %s, %s held at ltx from cycle %0d to %0d", name, word_text(held_data[31:0], held_flag[3:0]),
             word_text(held_data[63:32], held_flag[7:4]), held_cycle, cycle);
    wait_link(6000);
    wait_quiet(30000);
  endtask

  task automatic run_case_ltx_hold();
    traffic.valid_percent = 100;
    traffic.bready_percent = 100;
    traffic.rready_percent = 100;
    far.ready_percent = 100;
    ltx_hold_round("CTRL restart inside a frame", RESTART_CTRL, 1);
    ltx_hold_round("INIT from the far end inside a frame", RESTART_INIT, 1);
    ltx_hold_round("CTRL restart between frames", RESTART_CTRL, 0);
    ltx_hold_round("INIT from the far end between frames", RESTART_INIT, 0);
    mixed_traffic(1500, 32, 1);
    read_back(20);
    wait_quiet(30000);
  endtask

  // TIMEOUT 0 at both ends, the first of four write frames lost and the far end's NACK for it corrupted:
  // the replay on the 65,536-cycle timeout is all that asks for the frame again
  task automatic run_case_timeout_zero();
    axi_burst writes[$];
    longint start;
    longint bound;
    int own_before;
    int timeouts_before;
    int lost_before;
    int injected_before;
    bit all_done;
    logic [63:0] held;
    traffic.valid_percent = 100;
    traffic.bready_percent = 100;
    traffic.rready_percent = 100;
    far.ready_percent = 100;
    far.ack_delay = 2;
    wait_quiet(20000);
    counter_baseline();
    reg_write(REG_TIMEOUT, 32'h0);
    own_before = far.own_timeout;
    far.own_timeout = 65536;
    timeouts_before = far.timeouts;
    lost_before = far.ltx_lost;
    injected_before = far.lrx_injected;
    far.ltx_lose_frame = 1;
    far.lrx_inject_kind = WORD_NACK;
    far.lrx_inject_drop = 0;
    for (int index = 0; index < 4; index++) begin
      writes.push_back(plain_burst(1, 4'(index), 8, 0));
      send(writes[index]);
    end
    start = cycle;
    bound = 65536 + 3000;
    all_done = 0;
    while (!all_done && cycle - start < bound) begin
      wait_cycles(50);
      all_done = 1;
      foreach (writes[index]) all_done &= writes[index].done;
    end
    $display("timeout_zero: %0d frames lost, %0d NACKs corrupted, %0d expiries in the timer model, writes done after %0d cycles",
             far.ltx_lost - lost_before, far.lrx_injected - injected_before, far.timeouts - timeouts_before, cycle - start);
    if (far.ltx_lost - lost_before != 1 || far.lrx_injected - injected_before != 1)
      fail($sformatf("timeout_zero: %0d frames lost and %0d NACKs corrupted, expected one of each", far.ltx_lost - lost_before,
                     far.lrx_injected - injected_before));
    foreach (writes[index]) begin
      if (!writes[index].done)
        fail($sformatf("timeout_zero: write on id %0d has no B %0d cycles after it was posted, TIMEOUT 0", index, cycle - start));
      else if (writes[index].outcome != RESP_OKAY)
        fail($sformatf("timeout_zero: write on id %0d ended with BRESP %0d, expected OKAY", index, writes[index].outcome));
      else for (int beat = 0; beat < writes[index].beats; beat++) begin
        held = far.far_memory.read_beat(writes[index].beat_address(beat));
        if (held != writes[index].data[beat])
          fail($sformatf("timeout_zero: far memory holds %016h at %08h, beat %0d of the write on id %0d wrote %016h", held,
                         writes[index].beat_address(beat), beat, index, writes[index].data[beat]));
      end
    end
    far.ltx_lose_frame = 0;
    far.lrx_inject_kind = WORD_NONE;
    reg_write(REG_TIMEOUT, 32'h400);
    far.own_timeout = own_before;
    wait_quiet(20000);
    check_counters("TIMEOUT 0 with a lost frame and a lost NACK", 0);
  endtask

  // a QOS1 write acknowledged just before a core reset is not done again after it
  task automatic run_case_reg_write_reset();
    int offsets[$] = '{0, 1, 2, 3, 4, 5, 6, 8, 11, 16};
    logic [31:0] value;
    bit acked;
    foreach (offsets[index]) begin
      fork
        reg_access(1, REG_QOS + 8'd4, 32'h0000_0502, value, acked);
        begin
          @(posedge reg_ack);
          repeat (offsets[index]) @(posedge clk);
          #1;
          reset_core(5, 1);
        end
      join
      if (!acked) fail($sformatf("reg_write_reset: no reg_ack for the QOS1 write, reset %0d cycles after reg_ack", offsets[index]));
      wait_link(6000);
      reg_read(REG_QOS + 8'd4, value);
      $display("reg_write_reset: rst_n fell %0d clk cycles after reg_ack of the QOS1 write, QOS1 reads %08h after the reset",
               offsets[index], value);
      if (value != 32'h0)
        fail($sformatf("reg_write_reset: QOS1 reads %08h after a core reset %0d clk cycles after reg_ack of its write of 0502, expected the reset value 0",
                       value, offsets[index]));
      check_registers($sformatf("core reset %0d cycles after a register write", offsets[index]));
    end
    mixed_traffic(1000, 32, 1);
    wait_quiet(20000);
  endtask

  // a ROLE read whose crossing meets a core reset gives the value from before it or from after it
  task automatic run_case_reg_read_reset();
    logic [31:0] value;
    bit acked;
    int earlier;
    int later;
    earlier = 0;
    later = 0;
    for (int offset = 0; offset < 44; offset++) begin
      reg_write(REG_ROLE, 32'h5A);
      fork
        reg_access(0, REG_ROLE, 32'h0, value, acked);
        begin
          @(posedge reg_req);
          repeat (offset) @(posedge clk);
          #1;
          reset_core(30 + (offset * 7) % 21, 1);
        end
      join
      if (!acked) fail($sformatf("reg_read_reset: no reg_ack for the ROLE read, reset %0d cycles after reg_req", offset));
      else if (value == 32'h5A) earlier++;
      else if (value == 32'h0F) later++;
      else fail($sformatf("reg_read_reset: ROLE read with rst_n falling %0d clk cycles after reg_req rose returned %08h, a value ROLE never held (5A before the reset, 0F after it)",
                          offset, value));
      wait_link(6000);
    end
    $display("reg_read_reset: 44 reads across a core reset, %0d returned 5A and %0d returned 0F", earlier, later);
    check_registers("after reads across core resets");
    mixed_traffic(1000, 32, 1);
    wait_quiet(20000);
  endtask

  // two NACKs of one number a few cycles apart: the first retried word still comes within the retry bound
  // of the first NACK, since a replay not yet at ltx needs no second start
  task automatic run_case_double_nack();
    int gaps[$] = '{3, 1, 2, 3, 3, 10};
    logic [7:0] number;
    longint start;
    int retries;
    int repeated;
    traffic.valid_percent = 100;
    traffic.bready_percent = 100;
    traffic.rready_percent = 100;
    far.ready_percent = 100;
    far.ack_delay = 2;
    wait_quiet(20000);
    counter_baseline();
    foreach (gaps[round]) begin
      far.ack_hold = 1;
      far.hold_replies = 1;
      for (int index = 0; index < 3; index++) send(plain_burst(1, 4'((round + index) % 4), 2, 0));
      start = cycle;
      while (8'(far.dut_next_seq - far.dut_ack_point) < 3 && cycle - start < 2000) wait_cycles(1);
      wait_cycles(10);
      number = far.dut_ack_point + 8'(round % 2);
      far.retry_worst = -1;
      retries = far.retry_count;
      repeated = far.nacks_repeated;
      far.nack_repeat_gap = gaps[round];
      far.nack_pending_number = number;
      far.nack_forced = 0;
      far.nack_pending = 1;
      wait_cycles(gaps[round] + 60);
      $display("double_nack: NACK %0d twice, %0d cycles apart: retry latency %0d from the first", number, gaps[round], far.retry_worst);
      if (far.nacks_repeated == repeated) fail($sformatf("double_nack: NACK %0d was not sent again", number));
      else if (far.retry_count == retries) fail($sformatf("double_nack: no replay from seq %0d after two NACKs", number));
      else if (far.retry_worst > 8)
        fail($sformatf("double_nack: replay of seq %0d stood at ltx %0d edges after the first of two NACKs %0d cycles apart, bound 8",
                       number, far.retry_worst, gaps[round]));
      far.ack_hold = 0;
      far.hold_replies = 0;
      wait_quiet(20000);
    end
    check_counters("double NACKs", 0);
    read_back(20);
    wait_quiet(20000);
  endtask

  // An ACK that has waited 64 cycles, and a READY answer, take a whole cycle between two cycles of a
  // frame (specification, Pending control words); the far end's deadlines for both judge every run.
  // With this end's frames paused, the DUT sends largest write frames, whose free slot beside the EDF
  // carries one pending control word, an ACK before an FCT. Early in a frame that follows an EDF with an
  // FCT beside it, the far end holds ltx and sends a frame that repeats its last sequence number: the
  // DUT drops it and owes an ACK, and no FCT of a drained slot follows. The FCT beside that EDF waited
  // at most one frame, and the DUT queues one every 64 cycles, so the next is queued some 32 cycles or
  // more after that EDF and falls overdue after the ACK; the hold ends between the two, with most of
  // the frame still to send. Then the far end sends a READY with answer 0 early in such a frame. Each
  // round must show its case.
  localparam int ACK_HOLD_CYCLES = 80;

  task automatic run_case_control_deadline();
    longint start;
    int seen;
    traffic.valid_percent = 100;
    traffic.bready_percent = 100;
    traffic.rready_percent = 100;
    far.ready_percent = 100;
    for (int round = 0; round < 4; round++) begin
      wait_quiet(20000);
      seen = far.acks_overdue_in_frame;
      far.tx_pause = 1;
      for (int index = 0; index < 4; index++) send(plain_burst(1, 4'(index), 27, 0));
      start = cycle;
      do @(negedge clk);
      while (!(far.tx_in_frame && far.tx_payload.size() <= 4 + 2 * round && far.edf_side_cycle >= far.cycle - 4 - round
               && far.edf_side_word[7:0] == CHAR_FCT) && cycle - start < 4000);
      if (cycle - start >= 4000) begin
        fail($sformatf("control_deadline: ACK round %0d: no largest frame of the DUT followed an EDF with an FCT beside it", round));
        far.tx_pause = 0;
        continue;
      end
      start = cycle;
      far.ltx_hold = 1;
      far.duplicate_step = 1;
      wait_cycles(ACK_HOLD_CYCLES);
      far.ltx_hold = 0;
      wait_cycles(60);
      far.tx_pause = 0;
      wait_quiet(20000);
      $display("control_deadline: ACK round %0d: ltx held %0d cycles from cycle %0d, %0d ACKs sent inside a frame after 64 cycles of waiting, the last %0d cycles after its cause (stalls after the first 64 aside)",
               round, ACK_HOLD_CYCLES, start, far.acks_overdue_in_frame - seen, far.overdue_latency_last);
      if (far.acks_overdue_in_frame == seen)
        fail($sformatf("control_deadline: ACK round %0d: no ACK that had waited 64 cycles was sent inside a frame, so the case did not arise", round));
    end
    for (int round = 0; round < 4; round++) begin
      wait_quiet(20000);
      seen = far.answers_in_frame;
      far.tx_pause = 1;
      for (int index = 0; index < 4; index++) send(plain_burst(1, 4'(index), 27, 0));
      start = cycle;
      do @(negedge clk);
      while (!(far.tx_in_frame && far.tx_payload.size() >= 2 + 2 * round && far.tx_payload.size() <= 8 + 2 * round && !far.emitting)
             && cycle - start < 4000);
      if (cycle - start >= 4000) begin
        fail($sformatf("control_deadline: READY round %0d: the DUT sent no largest frame", round));
        far.tx_pause = 0;
        continue;
      end
      far.side_words.push_back(ready_word(far.active_mask, 1'b0));
      start = cycle;
      wait_cycles(60);
      far.tx_pause = 0;
      wait_quiet(20000);
      $display("control_deadline: READY round %0d: READY with answer 0 queued at the far end at cycle %0d, %0d answers sent inside a frame",
               round, start, far.answers_in_frame - seen);
      if (far.answers_in_frame == seen)
        fail($sformatf("control_deadline: READY round %0d: no READY answer was sent inside a frame, so the case did not arise", round));
    end
    read_back(16);
    wait_quiet(20000);
  endtask

  // end of run: memories against the model, every model's errors
  task automatic finish_run();
    int memory_errors;
    wait_quiet(40000);
    memory_errors = channel.far_image.compare(far.far_memory, "far memory", 10);
    memory_errors += channel.near_image.compare(memory.memory, "m_axi memory", 10);
    errors += memory_errors + far.errors + traffic.errors + memory.errors + port_check.errors;
    $display("run %s: %0d cycles, s_axi %0d writes %0d reads (%0d beats, %0d bytes checked), far end %0d frames sent %0d received %0d requests done, m_axi %0d writes %0d reads, %0d restarts",
             test_name, cycle, traffic.writes_done, traffic.reads_done, traffic.read_beats_checked, traffic.bytes_checked,
             far.frames_sent, far.frames_received, far.requests_done, memory.writes_done, memory.reads_done, far.restarts - 1);
    $display("checks: %0d INIT/READY spacings (widest %0d), %0d NACK latencies (worst %0d), %0d m_axi read errors given",
             far.link_words_checked, far.link_spacing_worst, far.nack_latency_count, far.nack_latency_worst, memory.read_errors_given);
    $display("checks: %0d ACK latencies (worst %0d), %0d after 64 cycles of waiting (%0d inside a frame), %0d READY answer latencies (worst %0d, %0d inside a frame)",
             far.ack_latency_count, far.ack_latency_worst, far.acks_overdue, far.acks_overdue_in_frame, far.answer_latency_count,
             far.answer_latency_worst, far.answers_in_frame);
    $display("link rules: %0d new frames aborted and %0d resumed, %0d replays aborted, %0d NACKs naming the next new frame taken before its EDF, %0d link words at the edge of the quiet time",
             far.new_aborts, far.resumed_frames, far.replay_aborts, far.next_nacks_taken, far.dut_rx.doubtful_words);
    finished = 1;
    $finish;
  endtask

  // the verdict comes last, after the simulator's own closing lines
  final begin
    if (!finished) $display("BENCH FAIL run %s ended early", test_name);
    else if (errors != 0) $display("BENCH FAIL %0d errors", errors);
    else $display("BENCH PASS");
  end

  // cycles each test may take, or zero for a name the bench does not know
  function automatic longint test_cycles(string name);
    case (name)
      "workload":   return 160000;
      "bursts":     return 200000;
      "retry":      return 120000;
      "timeout":    return 160000;
      "errors":     return 250000;
      "credit":     return 150000;
      "roles":      return 150000;
      "reads":      return 150000;
      "qos":        return 100000;
      "registers":  return 150000;
      "core_reset": return 150000;
      "reg_reset":  return 150000;
      "case_dma_read", "case_ready_echo", "case_restart_wready", "case_exclusive", "case_target_vc", "case_id_remap":
        return 100000;
      "case_restart_delay":     return 150000;
      "case_first_request":     return 40000;
      "case_ltx_hold":          return 60000;
      "case_timeout_zero":      return 110000;
      "case_reg_write_reset":   return 60000;
      "case_reg_read_reset":    return 100000;
      "case_double_nack":       return 40000;
      "case_control_deadline":  return 100000;
      default: return 0;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload":   run_workload();
      "bursts":     run_bursts();
      "retry":      run_retry();
      "timeout":    run_timeout();
      "errors":     run_errors();
      "credit":     run_credit();
      "roles":      run_roles();
      "reads":      run_reads();
      "qos":        run_qos();
      "registers":  run_registers();
      "core_reset": run_core_reset();
      "reg_reset":  run_reg_reset();
      "case_dma_read":        run_case_dma_read();
      "case_ready_echo":      run_case_ready_echo();
      "case_restart_wready":  run_case_restart_wready();
      "case_exclusive":       run_case_exclusive();
      "case_target_vc":       run_case_target_vc();
      "case_id_remap":        run_case_id_remap();
      "case_restart_delay":   run_case_restart_delay();
      "case_first_request":   run_case_first_request();
      "case_ltx_hold":        run_case_ltx_hold();
      "case_timeout_zero":    run_case_timeout_zero();
      "case_reg_write_reset": run_case_reg_write_reset();
      "case_reg_read_reset":  run_case_reg_read_reset();
      "case_double_nack":     run_case_double_nack();
      "case_control_deadline": run_case_control_deadline();
      default: ;
    endcase
  endtask

  // +test names one test, or several separated by commas, run one after another on the same link
  string tests[$];

  initial begin
    string name;
    channel = channels();
    stimuli = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    expect_reset_registers();
    set_role(8'h0F);
    name = "";
    for (int index = 0; index <= test_name.len(); index++) begin
      if (index == test_name.len() || test_name[index] == ",") begin
        tests.push_back(name);
        name = "";
      end else begin
        name = {name, test_name.substr(index, index)};
      end
    end
    cycle_limit = 0;
    foreach (tests[index]) begin
      if (test_cycles(tests[index]) == 0) begin
        $display("BENCH FAIL unknown test %s", tests[index]);
        $finish;
      end
      cycle_limit += test_cycles(tests[index]);
    end

    // a one-way delay of 40 cycles each way from power up
    if (tests[0] == "case_ready_echo") far.link_delay = 40;

    // 100 cycles each way unless +link_delay gives another
    if (tests[0] == "case_restart_delay" && !$value$plusargs("link_delay=%d", far.link_delay)) far.link_delay = 100;

    // both resets, then the link
    rst_n = 0;
    reg_rst_n = 0;
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    far.dut_core_reset(1);
    #13;
    reg_rst_n = 1;
    wait_link(4000);

    foreach (tests[index]) begin
      if (index > 0) wait_quiet(40000);
      run_test(tests[index]);
    end
    finish_run();
  end

endmodule

`timescale 1ns/1ps

module sfb_reset_xcheck_tb;

  // clocks and resets
  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg rst_n = 1'b0;
  reg reg_rst_n = 1'b0;

  always #3.571 clk = !clk;
  always #20 reg_clk = !reg_clk;

  // inputs left unknown unless a handshake or the test setup needs them
  reg         test_mode;
  reg         scan_en;
  reg  [7:0]  scan_in;
  reg  [63:0] lrx_data;
  reg  [7:0]  lrx_flag;
  reg         lrx_valid;
  reg         ltx_ready;

  reg  [3:0]  s_axi_awid;
  reg  [31:0] s_axi_awaddr;
  reg  [7:0]  s_axi_awlen;
  reg  [2:0]  s_axi_awsize;
  reg  [1:0]  s_axi_awburst;
  reg         s_axi_awlock;
  reg  [3:0]  s_axi_awcache;
  reg  [2:0]  s_axi_awprot;
  reg  [3:0]  s_axi_awqos;
  reg         s_axi_awvalid;
  reg  [63:0] s_axi_wdata;
  reg  [7:0]  s_axi_wstrb;
  reg         s_axi_wlast;
  reg         s_axi_wvalid;
  reg         s_axi_bready;
  reg  [3:0]  s_axi_arid;
  reg  [31:0] s_axi_araddr;
  reg  [7:0]  s_axi_arlen;
  reg  [2:0]  s_axi_arsize;
  reg  [1:0]  s_axi_arburst;
  reg         s_axi_arlock;
  reg  [3:0]  s_axi_arcache;
  reg  [2:0]  s_axi_arprot;
  reg  [3:0]  s_axi_arqos;
  reg         s_axi_arvalid;
  reg         s_axi_rready;

  reg         m_axi_awready;
  reg         m_axi_wready;
  reg  [3:0]  m_axi_bid;
  reg  [1:0]  m_axi_bresp;
  reg         m_axi_bvalid;
  reg         m_axi_arready;
  reg  [3:0]  m_axi_rid;
  reg  [63:0] m_axi_rdata;
  reg  [1:0]  m_axi_rresp;
  reg         m_axi_rlast;
  reg         m_axi_rvalid;

  reg         reg_req;
  reg         reg_we;
  reg  [7:0]  reg_addr;
  reg  [31:0] reg_wdata;

  // outputs
  wire [7:0]  scan_out;
  wire        s_axi_awready;
  wire        s_axi_wready;
  wire [3:0]  s_axi_bid;
  wire [1:0]  s_axi_bresp;
  wire        s_axi_bvalid;
  wire        s_axi_arready;
  wire [3:0]  s_axi_rid;
  wire [63:0] s_axi_rdata;
  wire [1:0]  s_axi_rresp;
  wire        s_axi_rlast;
  wire        s_axi_rvalid;
  wire [63:0] ltx_data;
  wire [7:0]  ltx_flag;
  wire        ltx_valid;
  wire [3:0]  m_axi_awid;
  wire [31:0] m_axi_awaddr;
  wire [7:0]  m_axi_awlen;
  wire [2:0]  m_axi_awsize;
  wire [1:0]  m_axi_awburst;
  wire        m_axi_awlock;
  wire [3:0]  m_axi_awcache;
  wire [2:0]  m_axi_awprot;
  wire [3:0]  m_axi_awqos;
  wire        m_axi_awvalid;
  wire [63:0] m_axi_wdata;
  wire [7:0]  m_axi_wstrb;
  wire        m_axi_wlast;
  wire        m_axi_wvalid;
  wire        m_axi_bready;
  wire [3:0]  m_axi_arid;
  wire [31:0] m_axi_araddr;
  wire [7:0]  m_axi_arlen;
  wire [2:0]  m_axi_arsize;
  wire [1:0]  m_axi_arburst;
  wire        m_axi_arlock;
  wire [3:0]  m_axi_arcache;
  wire [2:0]  m_axi_arprot;
  wire [3:0]  m_axi_arqos;
  wire        m_axi_arvalid;
  wire        m_axi_rready;
  wire        reg_ack;
  wire [31:0] reg_rdata;

  sfb_bridge dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .lrx_data      (lrx_data),
    .lrx_flag      (lrx_flag),
    .lrx_valid     (lrx_valid),
    .s_axi_awid    (s_axi_awid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awlen   (s_axi_awlen),
    .s_axi_awsize  (s_axi_awsize),
    .s_axi_awburst (s_axi_awburst),
    .s_axi_awlock  (s_axi_awlock),
    .s_axi_awcache (s_axi_awcache),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awqos   (s_axi_awqos),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wlast   (s_axi_wlast),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bid     (s_axi_bid),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_arid    (s_axi_arid),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arlen   (s_axi_arlen),
    .s_axi_arsize  (s_axi_arsize),
    .s_axi_arburst (s_axi_arburst),
    .s_axi_arlock  (s_axi_arlock),
    .s_axi_arcache (s_axi_arcache),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arqos   (s_axi_arqos),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rid     (s_axi_rid),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rlast   (s_axi_rlast),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .ltx_data      (ltx_data),
    .ltx_flag      (ltx_flag),
    .ltx_valid     (ltx_valid),
    .ltx_ready     (ltx_ready),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awlock  (m_axi_awlock),
    .m_axi_awcache (m_axi_awcache),
    .m_axi_awprot  (m_axi_awprot),
    .m_axi_awqos   (m_axi_awqos),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arlock  (m_axi_arlock),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_arqos   (m_axi_arqos),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata)
  );

  // test setup and idle handshakes
  initial begin
    $timeformat(-9, 3, "ns", 0);
    test_mode = 1'b0;
    scan_en = 1'b0;
    lrx_valid = 1'b0;
    ltx_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    m_axi_awready = 1'b0;
    m_axi_wready = 1'b0;
    m_axi_bvalid = 1'b0;
    m_axi_arready = 1'b0;
    m_axi_rvalid = 1'b0;
    reg_req = 1'b0;
  end

  // reset sequence
  localparam integer RESET_CYCLES = 8;
  localparam integer RUN_CYCLES = 400;
  localparam integer SETTLE_CYCLES = 4;

  integer core_cycles = 0;
  integer port_cycles = 0;
  reg core_armed = 1'b0;
  reg port_armed = 1'b0;

  // release each reset on a falling edge, away from the capturing edge
  initial begin
    repeat (RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      core_cycles = core_cycles + 1;
      if (core_cycles == SETTLE_CYCLES)
        core_armed = 1'b1;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n) begin
      port_cycles = port_cycles + 1;
      if (port_cycles == SETTLE_CYCLES)
        port_armed = 1'b1;
    end
  end

  // unknown control outputs
  reg [15:0] reported = 16'b0;
  integer failures = 0;

  task check;
    input integer index;
    input [8*16-1:0] name;
    input [7:0] value;
    begin
      if ((^value) === 1'bx) begin
        failures = failures + 1;
        if (!reported[index]) begin
          reported[index] = 1'b1;
          $display("XCHECK FAIL %0s %0t", name, $time);
        end
      end
    end
  endtask

  // sample at the falling edge, half a cycle after the registers settle
  always @(negedge clk) begin
    if (core_armed) begin
      check(0, "s_axi_awready", s_axi_awready);
      check(1, "s_axi_wready", s_axi_wready);
      check(2, "s_axi_bvalid", s_axi_bvalid);
      check(3, "s_axi_arready", s_axi_arready);
      check(4, "s_axi_rvalid", s_axi_rvalid);
      check(5, "s_axi_rlast", s_axi_rlast);
      check(6, "m_axi_awvalid", m_axi_awvalid);
      check(7, "m_axi_wvalid", m_axi_wvalid);
      check(8, "m_axi_wlast", m_axi_wlast);
      check(9, "m_axi_bready", m_axi_bready);
      check(10, "m_axi_arvalid", m_axi_arvalid);
      check(11, "m_axi_rready", m_axi_rready);
      check(12, "ltx_valid", ltx_valid);
      check(13, "scan_out", scan_out);
    end
  end

  always @(negedge reg_clk) begin
    if (port_armed)
      check(14, "reg_ack", reg_ack);
  end

  // verdict
  initial begin
    wait (core_armed && port_armed);
    repeat (RUN_CYCLES) @(posedge clk);
    if (failures != 0) begin
      $display("%0d unknown samples", failures);
      $fatal(1, "unknown control outputs after reset");
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule

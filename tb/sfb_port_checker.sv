module sfb_port_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic [7:0]  scan_out,
  input  logic        s_axi_awready,
  input  logic        s_axi_wready,
  input  logic        s_axi_arready,
  input  logic [3:0]  s_axi_bid,
  input  logic [1:0]  s_axi_bresp,
  input  logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [3:0]  s_axi_rid,
  input  logic [63:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp,
  input  logic        s_axi_rlast,
  input  logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  input  logic [63:0] ltx_data,
  input  logic [7:0]  ltx_flag,
  input  logic        ltx_valid,
  input  logic        ltx_ready,
  input  logic [62:0] m_axi_aw,
  input  logic        m_axi_awvalid,
  input  logic        m_axi_awready,
  input  logic [72:0] m_axi_w,
  input  logic        m_axi_wvalid,
  input  logic        m_axi_wready,
  input  logic        m_axi_bready,
  input  logic [62:0] m_axi_ar,
  input  logic        m_axi_arvalid,
  input  logic        m_axi_arready,
  input  logic        m_axi_rready,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  int     errors = 0;
  longint cycle = 0;
  int     since_reset = 0;
  int     reset_cycles = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("BENCH FAIL port check cycle %0d: %s", cycle, text);
  endfunction

  // values of the cycle before, for the hold rules
  logic        held_bvalid;
  logic        held_bready;
  logic [5:0]  held_b;
  logic        held_rvalid;
  logic        held_rready;
  logic [70:0] held_r;
  logic        held_ltx_valid;
  logic        held_ltx_ready;
  logic [72:0] held_ltx;
  logic        held_awvalid;
  logic        held_awready;
  logic [62:0] held_aw;
  logic        held_wvalid;
  logic        held_wready;
  logic [72:0] held_w;
  logic        held_arvalid;
  logic        held_arready;
  logic [62:0] held_ar;
  logic        held_rst_n;

  initial begin
    held_bvalid = 0;
    held_rvalid = 0;
    held_ltx_valid = 0;
    held_awvalid = 0;
    held_wvalid = 0;
    held_arvalid = 0;
    held_rst_n = 0;
    held_bready = 0;
    held_rready = 0;
    held_ltx_ready = 0;
    held_awready = 0;
    held_wready = 0;
    held_arready = 0;
    held_b = 0;
    held_r = 0;
    held_ltx = 0;
    held_aw = 0;
    held_w = 0;
    held_ar = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      since_reset = 0;
      reset_cycles++;
    end else begin
      reset_cycles = 0;
    end

    // outputs are judged once the reset has acted
    if (!rst_n && reset_cycles > 2) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail("an s_axi ready or valid is high during the core reset");
      if (m_axi_awvalid || m_axi_wvalid || m_axi_arvalid || m_axi_bready || m_axi_rready)
        fail("an m_axi ready or valid is high during the core reset");
      if (ltx_valid) fail("ltx_valid is high during the core reset");
    end else if (rst_n) begin
      since_reset++;

      // nothing is taken before the core has left reset, two edges after rst_n rises
      if (since_reset <= 3 && (s_axi_awready || s_axi_wready || s_axi_arready))
        fail($sformatf("an s_axi ready is high %0d cycles after rst_n rose", since_reset));

      if (since_reset > 4) begin
        if (scan_out !== 8'h00) fail($sformatf("scan_out is %02h in functional use", scan_out));
        if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, ltx_valid,
                        m_axi_awvalid, m_axi_wvalid, m_axi_arvalid, m_axi_bready, m_axi_rready}))
          fail("unknown value on a handshake output");
        if (s_axi_bvalid && $isunknown({s_axi_bid, s_axi_bresp})) fail("unknown B payload");
        if (s_axi_rvalid && $isunknown({s_axi_rid, s_axi_rdata, s_axi_rresp, s_axi_rlast})) fail("unknown R payload");
        if (ltx_valid && $isunknown({ltx_data, ltx_flag})) fail("unknown ltx payload");
        if (m_axi_awvalid && $isunknown(m_axi_aw)) fail("unknown AW payload on m_axi");
        if (m_axi_wvalid && $isunknown(m_axi_w)) fail("unknown W payload on m_axi");
        if (m_axi_arvalid && $isunknown(m_axi_ar)) fail("unknown AR payload on m_axi");
        if (!m_axi_bready || !m_axi_rready) fail($sformatf("m_axi bready %0d rready %0d, the master keeps both high", m_axi_bready, m_axi_rready));
      end

      // a valid stays, with its payload, until it is taken
      if (held_rst_n) begin
        if (held_bvalid && !held_bready && (!s_axi_bvalid || {s_axi_bid, s_axi_bresp} != held_b))
          fail("s_axi B changed or dropped before bready");
        if (held_rvalid && !held_rready && (!s_axi_rvalid || {s_axi_rid, s_axi_rdata, s_axi_rresp, s_axi_rlast} != held_r))
          fail("s_axi R changed or dropped before rready");
        if (held_ltx_valid && !held_ltx_ready && !ltx_valid)
          fail("ltx hold: ltx_valid fell while ltx_ready was low, so a cycle was withdrawn before it moved");
        else if (held_ltx_valid && !held_ltx_ready && {ltx_data, ltx_flag, ltx_valid} != held_ltx)
          fail("ltx hold: ltx words changed while ltx_ready was low");
        if (held_awvalid && !held_awready && (!m_axi_awvalid || m_axi_aw != held_aw))
          fail("m_axi AW changed or dropped before awready");
        if (held_wvalid && !held_wready && (!m_axi_wvalid || m_axi_w != held_w))
          fail("m_axi W changed or dropped before wready");
        if (held_arvalid && !held_arready && (!m_axi_arvalid || m_axi_ar != held_ar))
          fail("m_axi AR changed or dropped before arready");
      end
    end

    held_rst_n = rst_n;
    held_bvalid = s_axi_bvalid;
    held_bready = s_axi_bready;
    held_b = {s_axi_bid, s_axi_bresp};
    held_rvalid = s_axi_rvalid;
    held_rready = s_axi_rready;
    held_r = {s_axi_rid, s_axi_rdata, s_axi_rresp, s_axi_rlast};
    held_ltx_valid = ltx_valid;
    held_ltx_ready = ltx_ready;
    held_ltx = {ltx_data, ltx_flag, ltx_valid};
    held_awvalid = m_axi_awvalid;
    held_awready = m_axi_awready;
    held_aw = m_axi_aw;
    held_wvalid = m_axi_wvalid;
    held_wready = m_axi_wready;
    held_w = m_axi_w;
    held_arvalid = m_axi_arvalid;
    held_arready = m_axi_arready;
    held_ar = m_axi_ar;
  end

  // register port handshake
  int     core_reset_edges = 0;
  logic   held_req;
  logic   held_we;
  logic   held_ack;
  logic [31:0] held_rdata;

  initial begin
    held_req = 0;
    held_we = 0;
    held_ack = 0;
    held_rdata = 0;
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      if (reg_ack) fail("reg_ack is high during the register port reset");
    end else begin
      if (reg_ack && !held_ack && !held_req) fail("reg_ack rose without reg_req");
      if (!reg_ack && held_ack && held_req) fail("reg_ack fell while reg_req was still high");
      if (reg_ack && held_ack && !held_we && reg_rdata != held_rdata) fail("reg_rdata changed while reg_ack was high");
      // An acknowledge that the core raised before rst_n fell crosses two flip-flops and the reg_ack register, and
      // this check sees it one edge later, so it can rise up to the fourth reg_clk edge of the reset. Any later rise
      // acknowledges an access that the core did while in reset.
      if (!rst_n) core_reset_edges++;
      else core_reset_edges = 0;
      if (reg_ack && !held_ack && !rst_n && core_reset_edges > 4)
        fail($sformatf("reg_ack rose %0d reg_clk edges into the core reset, later than an acknowledge from before the reset can cross",
                       core_reset_edges));
    end
    held_req = reg_req;
    if (reg_req && !reg_ack) held_we = reg_we;
    held_ack = reg_ack;
    held_rdata = reg_rdata;
  end

endmodule

`timescale 1ns/1ps

module sfb_scan_shift_tb;

  localparam CHAINS = 8;
  localparam PATTERN = 384;
  localparam MAX_LENGTH = 1200;
  localparam MAX_CYCLES = MAX_LENGTH + PATTERN;

  reg        clk = 1'b0;
  reg        reg_clk = 1'b0;
  reg  [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;

  // shift mode, functional inputs held low
  sfb_bridge dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .reg_clk       (reg_clk),
    .reg_rst_n     (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .lrx_data      (64'd0),
    .lrx_flag      (8'd0),
    .lrx_valid     (1'b0),
    .s_axi_awid    (4'd0),
    .s_axi_awaddr  (32'd0),
    .s_axi_awlen   (8'd0),
    .s_axi_awsize  (3'd0),
    .s_axi_awburst (2'd0),
    .s_axi_awlock  (1'b0),
    .s_axi_awcache (4'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_awqos   (4'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_wdata   (64'd0),
    .s_axi_wstrb   (8'd0),
    .s_axi_wlast   (1'b0),
    .s_axi_wvalid  (1'b0),
    .s_axi_bready  (1'b0),
    .s_axi_arid    (4'd0),
    .s_axi_araddr  (32'd0),
    .s_axi_arlen   (8'd0),
    .s_axi_arsize  (3'd0),
    .s_axi_arburst (2'd0),
    .s_axi_arlock  (1'b0),
    .s_axi_arcache (4'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_arqos   (4'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_rready  (1'b0),
    .ltx_ready     (1'b0),
    .m_axi_awready (1'b0),
    .m_axi_wready  (1'b0),
    .m_axi_bid     (4'd0),
    .m_axi_bresp   (2'd0),
    .m_axi_bvalid  (1'b0),
    .m_axi_arready (1'b0),
    .m_axi_rid     (4'd0),
    .m_axi_rdata   (64'd0),
    .m_axi_rresp   (2'd0),
    .m_axi_rlast   (1'b0),
    .m_axi_rvalid  (1'b0),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (8'd0),
    .reg_wdata     (32'd0)
  );

  integer expected [0:CHAINS-1];
  reg     sent     [0:CHAINS-1][0:MAX_CYCLES-1];
  reg     received [0:CHAINS-1][0:MAX_CYCLES-1];
  reg [15:0] lfsr  [0:CHAINS-1];

  integer chain;
  integer cycle;
  integer cycles;
  integer delay;
  integer index;
  integer found;
  integer failures;
  integer longest;
  integer length;
  reg     matched;
  string  name;

  initial begin
    // chain lengths from the stitch report
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(name, "length%0d=%%d", chain);
      if (!$value$plusargs(name, length)) begin
        $display("SCAN ERROR no +length%0d given", chain);
        $finish;
      end
      expected[chain] = length;
      if (expected[chain] < 1 || expected[chain] > MAX_LENGTH) begin
        $display("SCAN ERROR chain %0d length %0d out of range", chain, expected[chain]);
        $finish;
      end
      if (expected[chain] > longest)
        longest = expected[chain];
      lfsr[chain] = 16'hace1 ^ (16'h1357 * (chain + 1));
    end
    cycles = longest + PATTERN;

    // Both clocks rise together. Each chain's input changes while the clocks are low, and its
    // output is sampled just before the rising edge, so a chain of N flops returns a bit N samples
    // after it was sent.
    #100;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        received[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {1'b0, lfsr[chain][15:1]} ^ (lfsr[chain][0] ? 16'hb400 : 16'h0000);
      end
      #10;
      clk = 1'b1;
      reg_clk = 1'b1;
      #20;
      clk = 1'b0;
      reg_clk = 1'b0;
      #10;
    end

    // measured length: the shortest delay at which every returned bit matches
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      found = -1;
      for (delay = 1; delay <= cycles - 64 && found < 0; delay = delay + 1) begin
        matched = 1'b1;
        for (index = delay; index < cycles && matched; index = index + 1)
          if (received[chain][index] !== sent[chain][index - delay])
            matched = 1'b0;
        if (matched)
          found = delay;
      end

      if (found == expected[chain]) begin
        $display("SCAN chain %0d length %0d, %0d bits returned", chain, found, cycles - found);
      end else begin
        failures = failures + 1;
        if (found < 0) begin
          index = expected[chain];
          while (index < cycles && received[chain][index] === sent[chain][index - expected[chain]])
            index = index + 1;
          $display("SCAN FAIL chain %0d pattern not returned at any length, expected %0d, first mismatch at bit %0d (got %b, sent %b)",
                   chain, expected[chain], index - expected[chain], received[chain][index],
                   sent[chain][index - expected[chain]]);
        end else begin
          $display("SCAN FAIL chain %0d length %0d, expected %0d", chain, found, expected[chain]);
        end
      end
    end

    if (failures == 0)
      $display("SCAN PASS");
    $finish;
  end

endmodule

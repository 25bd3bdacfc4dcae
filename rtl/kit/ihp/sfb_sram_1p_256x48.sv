module sfb_sram_1p_256x48 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [47:0] wr_data,
  output logic [47:0] rd_data
);

  logic gated_clk;

  sfb_clock_gate u_gate (
    .clk         (clk),
    .enable      (en),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (gated_clk),
    .A_MEN       (en),
    .A_WEN       (en && we),
    .A_REN       (en && !we),
    .A_ADDR      (addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (rd_data),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  ({48{1'b0}}),
    .A_BIST_BM   ({48{1'b0}})
  );

endmodule

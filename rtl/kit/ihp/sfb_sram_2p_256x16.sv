module sfb_sram_2p_256x16 (
  input  logic              clk,
  input  logic              test_mode,
  input  logic              wr_en,
  input  logic [7:0]        wr_addr,
  input  logic [15:0] wr_data,
  input  logic              rd_en,
  input  logic [7:0]        rd_addr,
  output logic [15:0] rd_data
);

  logic wr_clk;
  logic rd_clk;

  // each port clocks only on its own access
  sfb_clock_gate u_wr_gate (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (test_mode),
    .gated_clk   (wr_clk)
  );

  sfb_clock_gate u_rd_gate (
    .clk         (clk),
    .enable      (rd_en),
    .test_enable (test_mode),
    .gated_clk   (rd_clk)
  );

  // port A writes, port B reads; the delay pins are tied high as the datasheet asks.
  // keep holds the receive buffer's flag macro, whose read data no unit uses, in every netlist
  (* keep *)
  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK       (wr_clk),
    .A_MEN       (wr_en),
    .A_WEN       (wr_en),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  ({16{1'b0}}),
    .A_BIST_BM   ({16{1'b0}}),
    .B_CLK       (rd_clk),
    .B_MEN       (rd_en),
    .B_WEN       (1'b0),
    .B_REN       (rd_en),
    .B_ADDR      (rd_addr),
    .B_DIN       ({16{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (rd_data),
    .B_BM        ({16{1'b0}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'h00),
    .B_BIST_DIN  ({16{1'b0}}),
    .B_BIST_BM   ({16{1'b0}})
  );

endmodule

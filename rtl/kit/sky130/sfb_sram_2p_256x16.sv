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

  logic [31:0] rd_word;

  assign rd_data = rd_word[15:0];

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

  // port 0 writes, port 1 reads
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (wr_clk),
    .csb0   (!wr_en),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (wr_addr),
    .din0   ({16'h0000, wr_data}),
    .dout0  (),
    .clk1   (rd_clk),
    .csb1   (!rd_en),
    .addr1  (rd_addr),
    .dout1  (rd_word)
  );

endmodule

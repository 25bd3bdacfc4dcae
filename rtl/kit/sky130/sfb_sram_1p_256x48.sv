module sfb_sram_1p_256x48 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [47:0] wr_data,
  output logic [47:0] rd_data
);

  logic        gated_clk;
  logic [31:0] upper_word;

  sfb_clock_gate u_gate (
    .clk         (clk),
    .enable      (en),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // two macros side by side, both on their read-write port
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro_lo (
    .clk0   (gated_clk),
    .csb0   (!en),
    .web0   (!we),
    .wmask0 (4'hF),
    .addr0  (addr),
    .din0   (wr_data[31:0]),
    .dout0  (rd_data[31:0]),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'h00),
    .dout1  ()
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro_hi (
    .clk0   (gated_clk),
    .csb0   (!en),
    .web0   (!we),
    .wmask0 (4'hF),
    .addr0  (addr),
    .din0   ({16'h0000, wr_data[47:32]}),
    .dout0  (upper_word),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'h00),
    .dout1  ()
  );

  assign rd_data[47:32] = upper_word[15:0];

endmodule

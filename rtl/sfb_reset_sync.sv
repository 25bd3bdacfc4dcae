module sfb_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic released;

  // asserted at once, released two edges later
  sfb_sync u_sync (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (released)
  );

  // scan controls the reset pin directly
  assign rst_out_n = test_mode ? rst_in_n : released;

endmodule

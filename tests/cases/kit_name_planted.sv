module kit_name_planted (
  input  logic a,
  output logic y
);

  // a kit cell outside the wrappers, which the scan must report
  sg13g2_buf_1 u_buffer (
    .A (a),
    .X (y)
  );

endmodule

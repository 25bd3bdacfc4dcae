module sfb_port_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] req,
  output logic [1:0] gnt
);

  // round robin between two requesters, decided in the request cycle
  logic prefer_second;

  assign gnt[0] = req[0] && (!req[1] || !prefer_second);
  assign gnt[1] = req[1] && (!req[0] || prefer_second);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefer_second <= 1'b0;
    end else if (gnt[0]) begin
      prefer_second <= 1'b1;
    end else if (gnt[1]) begin
      prefer_second <= 1'b0;
    end
  end

endmodule

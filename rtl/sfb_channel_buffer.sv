module sfb_channel_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             load;

  // in_ready is its own flop so that it can be low during reset
  assign take = in_valid && in_ready;
  assign load = out_ready || !out_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
      out_data    <= '0;
    end else begin
      if (load) begin
        out_valid   <= spare_valid || take;
        spare_valid <= 1'b0;
        in_ready    <= 1'b1;
      end else if (take) begin
        spare_valid <= 1'b1;
        in_ready    <= 1'b0;
      end else begin
        in_ready    <= !spare_valid;
      end
      if (load) begin
        out_data <= spare_valid ? spare_data : in_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!load && take) begin
      spare_data <= in_data;
    end
  end

endmodule

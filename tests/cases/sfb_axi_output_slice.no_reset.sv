module sfb_axi_output_slice #(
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

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             out_load;

  // in_ready comes from a flop, so the skid register takes the word that arrives in the cycle the output stalls
  assign in_ready = !skid_valid;

  // the ready pin only enables the output register, so an accepted word is never presented twice
  assign out_load = !out_valid || out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      if (skid_valid) begin
        out_data <= skid_data;
        skid_valid <= 1'b0;
      end else begin
        if (in_valid) begin
          out_data <= in_data;
        end
      end
    end else if (in_valid && !skid_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // planted: the output valid flag has lost its reset
  always_ff @(posedge clk) begin
    if (out_load) begin
      out_valid <= skid_valid || in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_load && in_valid && !skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule

module sfb_tx_output #(
  parameter int DEPTH = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic [7:0]  push_flag,
  input  logic        ltx_ready,
  output logic [63:0] ltx_data,
  output logic [7:0]  ltx_flag,
  output logic        ltx_valid,
  output logic [DEPTH-1:0] filled
);

  // entry 0 drives the port, and valid fills from entry 0 up
  logic [63:0]      data [DEPTH];
  logic [7:0]       flag [DEPTH];
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0] shift;
  logic [DEPTH-1:0] load;
  logic             pop;

  // ltx_ready goes straight to the load selects of this queue and to entry 0's valid, because the
  // port must keep its words in any cycle that ready is low. it drives nothing else.
  assign pop = valid[0] && ltx_ready;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic above;
      logic below;
      above = (i + 1 < DEPTH) ? valid[(i + 1) % DEPTH] : 1'b0;
      below = (i == 0) ? 1'b1 : valid[(i + DEPTH - 1) % DEPTH];
      shift[i] = pop && above;
      load[i] = push && (pop ? (valid[i] && !above) : (!valid[i] && below));
      valid_next[i] = (pop ? above : valid[i]) || load[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (flush) begin
      // a word at the port that ready has not taken stays there, since a lane may have started on it
      valid <= DEPTH'(valid[0] && !ltx_ready);
    end else begin
      valid <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (shift[i]) begin
        data[i] <= data[(i + 1) % DEPTH];
        flag[i] <= flag[(i + 1) % DEPTH];
      end else if (load[i]) begin
        data[i] <= push_data;
        flag[i] <= push_flag;
      end
    end
  end

  assign ltx_data = data[0];
  assign ltx_flag = flag[0];
  assign ltx_valid = valid[0];
  assign filled = valid;

endmodule

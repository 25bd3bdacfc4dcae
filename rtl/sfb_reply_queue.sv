module sfb_reply_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     in_valid,
  input  logic [WIDTH-1:0]         in_data,
  output logic [$clog2(DEPTH+2)-1:0] level,
  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [WIDTH-1:0]         out_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int LEVEL_BITS = $clog2(DEPTH + 2);

  // the writer keeps level plus its own reads in flight within DEPTH + 1, so in_valid never meets a full queue
  logic [WIDTH-1:0]        store [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [LEVEL_BITS-1:0]   stored;
  logic                    load;
  logic                    from_store;
  logic                    bypass;
  logic                    push;

  assign load       = out_ready || !out_valid;
  assign from_store = load && stored != '0;
  assign bypass     = load && stored == '0 && in_valid;
  assign push       = in_valid && !bypass;
  assign level      = stored + LEVEL_BITS'(out_valid);

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else begin
      if (load) begin
        out_valid <= from_store || bypass;
      end
      if (from_store) begin
        out_data <= store[read_pointer];
      end else if (bypass) begin
        out_data <= in_data;
      end
    end
  end

  // storage behind it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      stored        <= '0;
    end else begin
      if (from_store) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      stored <= stored + LEVEL_BITS'(push) - LEVEL_BITS'(from_store);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      store[write_pointer] <= in_data;
    end
  end

endmodule

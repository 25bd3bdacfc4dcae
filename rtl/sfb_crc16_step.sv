module sfb_crc16_step #(
  parameter int WIDTH = 64
) (
  input  logic [15:0]      crc,
  input  logic [WIDTH-1:0] data,
  output logic [15:0]      next
);

  // bit-serial reference, word 0 and byte 0 first, msb first
  function automatic logic [15:0] serial(input logic [15:0] start, input logic [WIDTH-1:0] bits);
    logic [15:0] value;
    logic feedback;
    value = start;
    for (int word = 0; word < WIDTH / 32; word++) begin
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        for (int bit_index = 7; bit_index >= 0; bit_index--) begin
          feedback = bits[32 * word + 8 * byte_index + bit_index] ^ value[15];
          value = {value[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
        end
      end
    end
    return value;
  endfunction

  // one xor mask per output bit, kept flat because icarus takes no packed array parameters
  function automatic logic [16*16-1:0] crc_masks();
    logic [16*16-1:0] masks;
    logic [15:0] column;
    masks = '0;
    for (int source = 0; source < 16; source++) begin
      column = serial(16'd1 << source, '0);
      for (int target = 0; target < 16; target++) begin
        masks[16 * target + source] = column[target];
      end
    end
    return masks;
  endfunction

  function automatic logic [16*WIDTH-1:0] data_masks();
    logic [16*WIDTH-1:0] masks;
    logic [WIDTH-1:0] one_hot;
    logic [15:0] column;
    masks = '0;
    for (int source = 0; source < WIDTH; source++) begin
      one_hot = '0;
      one_hot[source] = 1'b1;
      column = serial(16'h0000, one_hot);
      for (int target = 0; target < 16; target++) begin
        masks[WIDTH * target + source] = column[target];
      end
    end
    return masks;
  endfunction

  localparam logic [16*16-1:0]    CRC_MASKS  = crc_masks();
  localparam logic [16*WIDTH-1:0] DATA_MASKS = data_masks();

  always_comb begin
    for (int target = 0; target < 16; target++) begin
      next[target] = ^(crc & CRC_MASKS[16 * target +: 16]) ^ ^(data & DATA_MASKS[WIDTH * target +: WIDTH]);
    end
  end

endmodule

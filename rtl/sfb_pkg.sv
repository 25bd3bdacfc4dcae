package sfb_pkg;

  // link characters, byte 0 of a control word
  localparam logic [7:0] CHAR_INIT  = 8'h1C;
  localparam logic [7:0] CHAR_ACK   = 8'h3C;
  localparam logic [7:0] CHAR_SDF   = 8'h5C;
  localparam logic [7:0] CHAR_NACK  = 8'h7C;
  localparam logic [7:0] CHAR_FCT   = 8'h9C;
  localparam logic [7:0] CHAR_IDLE  = 8'hBC;
  localparam logic [7:0] CHAR_READY = 8'hDC;
  localparam logic [7:0] CHAR_EDF   = 8'hFD;

  // byte flags of one word
  localparam logic [3:0] FLAGS_DATA    = 4'b0000;
  localparam logic [3:0] FLAGS_CONTROL = 4'b0001;

  // frame sizes
  localparam int FRAME_MAX_WORDS   = 64;
  localparam int WRITE_FRAME_BEATS = 27;
  localparam int READ_PIECE_BEATS  = 16;
  localparam int WRITE_TAGS        = 32;

  // payload kinds, header word 0 bits 1:0
  localparam logic [1:0] KIND_WRITE      = 2'd0;
  localparam logic [1:0] KIND_READ       = 2'd1;
  localparam logic [1:0] KIND_READ_REPLY = 2'd2;
  localparam logic [1:0] KIND_WRITE_RESP = 2'd3;

  // link states
  localparam logic [1:0] LINK_INIT  = 2'd0;
  localparam logic [1:0] LINK_READY = 2'd1;
  localparam logic [1:0] LINK_RUN   = 2'd2;

  // buffer entry flag bits (the 16-bit flag memories)
  localparam int FLAG_LAST     = 8;
  localparam int FLAG_LOW_ONLY = 9;

  // error and event counters, in register order
  localparam int EV_RX_CRC       = 0;
  localparam int EV_RX_SEQ_GAP   = 1;
  localparam int EV_RX_DUPLICATE = 2;
  localparam int EV_RX_CTRL_CRC  = 3;
  localparam int EV_RX_FRAMING   = 4;
  localparam int EV_RX_KIND      = 5;
  localparam int EV_RX_CREDIT    = 6;
  localparam int EV_NACK_SENT    = 7;
  localparam int EV_NACK_RECV    = 8;
  localparam int EV_TIMEOUT      = 9;
  localparam int EV_ROLE         = 10;
  localparam int EV_UNKNOWN_TAG  = 11;
  localparam int EVENTS          = 12;

  // crc-16, x^16 + x^12 + x^5 + 1, byte 0 first, each byte msb first
  function automatic logic [15:0] crc16_word(input logic [15:0] crc, input logic [31:0] word);
    logic [15:0] next;
    logic feedback;
    next = crc;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        feedback = word[8 * byte_index + bit_index] ^ next[15];
        next = {next[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
      end
    end
    return next;
  endfunction

  // crc-8, x^8 + x^2 + x + 1, over bytes 0 to 2, initial value zero
  function automatic logic [7:0] crc8_control(input logic [23:0] bytes);
    logic [7:0] next;
    logic feedback;
    next = 8'h00;
    for (int byte_index = 0; byte_index < 3; byte_index++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        feedback = bytes[8 * byte_index + bit_index] ^ next[7];
        next = {next[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
      end
    end
    return next;
  endfunction

  function automatic logic [31:0] control_word(input logic [7:0] char, input logic [15:0] parameters);
    return {crc8_control({parameters, char}), parameters, char};
  endfunction

  // words in a write frame of a given beat count: header, data, one strobe word per four beats
  function automatic logic [6:0] write_frame_words(input logic [4:0] beats_minus_one);
    logic [6:0] beats;
    beats = {2'b00, beats_minus_one} + 7'd1;
    return 7'd2 + 2 * beats + ((beats + 7'd3) >> 2);
  endfunction

endpackage

package sfb_ref_model;

  import sfb_pkg::*;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_EXOKAY = 2'd1;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  localparam logic [1:0] BURST_FIXED = 2'd0;
  localparam logic [1:0] BURST_INCR  = 2'd1;
  localparam logic [1:0] BURST_WRAP  = 2'd2;

  localparam logic [1:0] STATE_INIT  = 2'd0;
  localparam logic [1:0] STATE_READY = 2'd1;
  localparam logic [1:0] STATE_RUN   = 2'd2;

  localparam logic [31:0] IDLE_WORD = 32'h0;

  localparam int LINK_QUIET_CYCLES = 256;

  // error regions of both memories; in the mixed region the response changes from beat to beat
  function automatic logic [1:0] region_response(logic [31:0] address);
    logic [15:0] mixed;
    if (address[31:16] == 16'h00F0) return RESP_SLVERR;
    if (address[31:16] == 16'h00F1) return RESP_DECERR;
    if (address[31:24] == 8'h08) begin
      mixed = 16'(address[15:3]) * 16'h9E37;
      if (mixed[15:13] == 3'd0) return RESP_SLVERR;
      if (mixed[15:13] == 3'd1) return RESP_DECERR;
    end
    return RESP_OKAY;
  endfunction

  // both memories keep an exclusive monitor per axi id over this region
  function automatic bit exclusive_region(logic [31:0] address);
    return address[31:24] == 8'h0C;
  endfunction

  // an exclusive read of the mixed or the monitored region gets EXOKAY where a plain read gets OKAY
  function automatic logic [1:0] read_response(logic [31:0] address, logic lock);
    if (lock && (address[31:24] == 8'h08 || exclusive_region(address)) && region_response(address) == RESP_OKAY) return RESP_EXOKAY;
    return region_response(address);
  endfunction

  // contents of a byte that was never written
  function automatic logic [7:0] initial_byte(logic [31:0] address, logic [7:0] salt);
    logic [31:0] mixed;
    mixed = (address ^ {4{salt}}) * 32'h9E3779B1;
    return mixed[31:24] ^ mixed[15:8];
  endfunction

  function automatic logic [1:0] first_error(logic [1:0] so_far, logic [1:0] next);
    return (so_far != RESP_OKAY) ? so_far : next;
  endfunction

  // link words

  function automatic logic [31:0] idle_word();
    return control_word(CHAR_IDLE, 16'h0000);
  endfunction

  function automatic logic [31:0] sdf_word(logic [2:0] vc, logic [7:0] seq);
    return {8'h00, seq, 5'b00000, vc, CHAR_SDF};
  endfunction

  function automatic logic [31:0] edf_word(logic [15:0] crc);
    return {crc[15:8], crc[7:0], 8'h00, CHAR_EDF};
  endfunction

  function automatic logic [31:0] ack_word(logic [7:0] seq);
    return control_word(CHAR_ACK, {8'h00, seq});
  endfunction

  function automatic logic [31:0] nack_word(logic [7:0] seq);
    return control_word(CHAR_NACK, {8'h00, seq});
  endfunction

  function automatic logic [31:0] fct_word(logic [2:0] vc, logic [3:0] count);
    return control_word(CHAR_FCT, {8'h00, count, 1'b0, vc});
  endfunction

  function automatic logic [31:0] init_word(logic [7:0] mask);
    return control_word(CHAR_INIT, {8'h00, mask});
  endfunction

  function automatic logic [31:0] ready_word(logic [7:0] mask, logic answer);
    return control_word(CHAR_READY, {7'b0, answer, mask});
  endfunction

  function automatic string word_text(logic [31:0] word, logic [3:0] flags);
    if (flags == FLAGS_DATA) return $sformatf("data %08h", word);
    if (flags != FLAGS_CONTROL) return $sformatf("invalid %08h/%04b", word, flags);
    case (word[7:0])
      CHAR_SDF:   return $sformatf("SDF vc%0d seq%0d", word[10:8], word[23:16]);
      CHAR_EDF:   return $sformatf("EDF %04h", word[31:16]);
      CHAR_ACK:   return $sformatf("ACK %0d", word[15:8]);
      CHAR_NACK:  return $sformatf("NACK %0d", word[15:8]);
      CHAR_FCT:   return $sformatf("FCT vc%0d count%0d", word[10:8], word[15:12]);
      CHAR_INIT:  return $sformatf("INIT %02h", word[15:8]);
      CHAR_READY: return $sformatf("READY %02h answer%0d", word[15:8], word[16]);
      CHAR_IDLE:  return "IDLE";
      default:    return $sformatf("control %08h", word);
    endcase
  endfunction

  // a control word with a good crc-8 and zero reserved bits
  function automatic bit control_word_good(logic [31:0] word);
    logic [15:0] parameters;
    parameters = word[23:8];
    case (word[7:0])
      CHAR_SDF:   return word[31:24] == 0 && word[15:11] == 0;
      CHAR_EDF:   return word[15:8] == 0;
      CHAR_ACK,
      CHAR_NACK:  return word[23:16] == 0 && word[31:24] == crc8_control(word[23:0]);
      CHAR_FCT:   return word[11] == 0 && word[23:16] == 0 && word[31:24] == crc8_control(word[23:0]);
      CHAR_INIT,
      CHAR_IDLE:  return (word[7:0] == CHAR_IDLE ? parameters == 0 : word[23:16] == 0) && word[31:24] == crc8_control(word[23:0]);
      CHAR_READY: return word[23:17] == 0 && word[31:24] == crc8_control(word[23:0]);
      default:    return 1'b0;
    endcase
  endfunction

  function automatic bit known_character(logic [7:0] character);
    return character inside {CHAR_SDF, CHAR_EDF, CHAR_ACK, CHAR_NACK, CHAR_FCT, CHAR_INIT, CHAR_READY, CHAR_IDLE};
  endfunction

  function automatic logic [15:0] frame_crc(logic [31:0] sdf, logic [31:0] payload[$]);
    logic [15:0] crc;
    crc = crc16_word(16'hFFFF, sdf);
    foreach (payload[i]) crc = crc16_word(crc, payload[i]);
    return crc;
  endfunction

  // transaction headers

  // a write frame that more frames of its burst follow holds 27 beats and carries 31 as its count
  function automatic logic [31:0] request_header(logic [1:0] kind, logic [4:0] tag, int beats,
                                                 logic [2:0] size, logic [1:0] burst, logic lock,
                                                 logic [3:0] cache, logic [2:0] prot, logic [3:0] qos,
                                                 logic last, logic [3:0] id);
    logic [4:0] count;
    count = (kind == KIND_WRITE && !last) ? 5'd31 : 5'(beats - 1);
    return {id, qos, prot, cache, lock, burst, size[1:0], count, tag, kind};
  endfunction

  function automatic logic [31:0] read_reply_header(logic [4:0] tag, int beats);
    logic [4:0] beats_minus_one;
    beats_minus_one = 5'(beats - 1);
    return {20'h0, beats_minus_one, tag, KIND_READ_REPLY};
  endfunction

  function automatic logic [31:0] write_response_header(logic [4:0] tag, logic [1:0] response);
    return {18'h0, response, 5'h0, tag, KIND_WRITE_RESP};
  endfunction

  function automatic int write_payload_words(int beats);
    return 2 + 2 * beats + (beats + 3) / 4;
  endfunction

  // one reservation per axi id, set by an exclusive read
  class exclusive_monitor;
    bit          valid[16];
    logic [28:0] line[16];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (valid[id]) valid[id] = 0;
    endfunction

    function void reserve(logic [3:0] id, logic [31:0] address);
      valid[id] = 1;
      line[id] = address[31:3];
    endfunction

    function bit holds(logic [3:0] id, logic [31:0] address);
      return valid[id] && line[id] == address[31:3];
    endfunction

    // a write ends the reservations of every other id on its address, and an exclusive write its own too
    function void written(logic [3:0] id, logic [31:0] address, bit exclusive);
      for (int other = 0; other < 16; other++)
        if (valid[other] && line[other] == address[31:3] && (other != int'(id) || exclusive)) valid[other] = 0;
    endfunction
  endclass

  // one axi burst, with the bench's prediction of its outcome
  class axi_burst;
    bit          write;
    logic [3:0]  id;
    logic [31:0] address;
    int          beats;
    logic [2:0]  size;
    logic [1:0]  kind;
    logic        lock;
    logic [3:0]  cache;
    logic [2:0]  prot;
    logic [3:0]  qos;
    logic [63:0] data[];
    logic [7:0]  strobe[];
    logic [1:0]  response[];

    int          serial;
    logic [2:0]  vc;
    bit          refused;
    bit          may_refuse;
    bit          restart_seen;
    bit          sent;
    int          beats_done;
    logic [1:0]  expected_bresp;
    logic [7:0]  expected_byte[];
    bit          checkable[];
    int unsigned version[];
    longint      accept_cycle;
    int          forced_response;

    // outcome as the initiator saw it
    bit          done;
    logic [1:0]  outcome;
    logic [63:0] outcome_data[$];

    function new();
      write = 0;
      id = 0;
      address = 0;
      beats = 1;
      size = 3;
      kind = BURST_INCR;
      lock = 0;
      cache = 0;
      prot = 0;
      qos = 0;
      serial = 0;
      vc = 0;
      refused = 0;
      may_refuse = 0;
      restart_seen = 0;
      sent = 0;
      beats_done = 0;
      expected_bresp = RESP_OKAY;
      accept_cycle = 0;
      forced_response = -1;
      done = 0;
      outcome = RESP_OKAY;
    endfunction

    function logic [31:0] beat_address(int beat);
      logic [31:0] bytes;
      logic [31:0] aligned;
      logic [31:0] span;
      logic [31:0] boundary;
      logic [31:0] next;
      bytes = 32'd1 << size;
      aligned = address & ~(bytes - 1);
      if (kind == BURST_FIXED) return address;
      if (kind == BURST_WRAP) begin
        span = bytes * 32'(beats);
        boundary = (address / span) * span;
        next = aligned + 32'(beat) * bytes;
        if (next >= boundary + span) next = next - span;
        return next;
      end
      if (beat == 0) return address;
      return aligned + 32'(beat) * bytes;
    endfunction

    function logic [7:0] lane_mask(int beat);
      logic [31:0] beat_start;
      logic [31:0] bytes;
      int low;
      int high;
      logic [7:0] mask;
      bytes = 32'd1 << size;
      beat_start = beat_address(beat);
      low = int'(beat_start[2:0]);
      high = int'(((beat_start & ~(bytes - 1)) & 32'h7) + bytes - 1);
      mask = 0;
      for (int lane = low; lane <= high && lane < 8; lane++) mask[lane] = 1'b1;
      return mask;
    endfunction

    // frame or piece split, as the slave cuts the burst
    function int piece_beats();
      return write ? WRITE_FRAME_BEATS : READ_PIECE_BEATS;
    endfunction

    function int pieces();
      return (beats + piece_beats() - 1) / piece_beats();
    endfunction

    function logic [31:0] piece_address(int first_beat);
      logic [31:0] bytes;
      bytes = 32'd1 << size;
      if (kind == BURST_FIXED || first_beat == 0) return address;
      return (address & ~(bytes - 1)) + (32'(first_beat) << size);
    endfunction

    function string text();
      return $sformatf("%s #%0d id%0d vc%0d addr %08h len %0d size %0d burst %0d",
                       write ? "write" : "read", serial, id, vc, address, beats, size, kind);
    endfunction
  endclass

  // one request frame as the far end sees it, or as the slave is expected to cut it
  class request_frame;
    logic [2:0]  vc;
    logic [3:0]  id;
    logic [1:0]  kind;
    logic [4:0]  tag;
    int          beats;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic        lock;
    logic [3:0]  cache;
    logic [2:0]  prot;
    logic [3:0]  qos;
    logic        last;
    logic [31:0] address;
    logic [63:0] data[$];
    logic [7:0]  strobe[$];
    int          epoch;
    int          burst_serial;
    bit          optional;
    bit          stale;
    int          generation;
    axi_burst    owner;

    function logic [31:0] beat_address(int beat);
      axi_burst shape;
      shape = new();
      shape.address = address;
      shape.beats = beats;
      shape.size = size;
      shape.kind = burst;
      return shape.beat_address(beat);
    endfunction

    function logic [31:0] header();
      return request_header(kind, tag, beats, size, burst, lock, cache, prot, qos, last, id);
    endfunction

    function void payload(ref logic [31:0] words[$]);
      logic [31:0] strobe_word;
      words = {};
      words.push_back(header());
      words.push_back(address);
      if (kind == KIND_WRITE) begin
        for (int beat = 0; beat < beats; beat++) begin
          words.push_back(data[beat][31:0]);
          words.push_back(data[beat][63:32]);
        end
        for (int group = 0; group < (beats + 3) / 4; group++) begin
          strobe_word = 0;
          for (int lane = 0; lane < 4; lane++)
            if (4 * group + lane < beats) strobe_word[8 * lane +: 8] = strobe[4 * group + lane];
          words.push_back(strobe_word);
        end
      end
    endfunction

    // decode a received payload; returns an empty string when it is well formed
    function string parse(logic [2:0] frame_vc, logic [31:0] words[$]);
      logic [31:0] head;
      logic [31:0] strobe_word;
      int expected_words;
      if (words.size() < 2) return "request frame shorter than its header";
      head = words[0];
      vc = frame_vc;
      kind = head[1:0];
      tag = head[6:2];
      beats = int'(head[11:7]) + 1;
      size = {1'b0, head[13:12]};
      burst = head[15:14];
      lock = head[16];
      cache = head[20:17];
      prot = head[23:21];
      qos = head[27:24];
      id = head[31:28];
      last = 1;
      address = words[1];
      data = {};
      strobe = {};
      if (kind == KIND_READ) begin
        if (words.size() != 2) return $sformatf("read request of %0d words", words.size());
        if (beats > READ_PIECE_BEATS) return $sformatf("read request of %0d beats", beats);
        return "";
      end
      if (kind != KIND_WRITE) return $sformatf("request frame of kind %0d", kind);
      if (head[11:7] == 5'd31) begin
        beats = WRITE_FRAME_BEATS;
        last = 0;
      end else if (beats > WRITE_FRAME_BEATS) begin
        return $sformatf("write frame with count field %0d", head[11:7]);
      end
      expected_words = write_payload_words(beats);
      if (words.size() != expected_words)
        return $sformatf("write frame of %0d beats has %0d words, expected %0d", beats, words.size(), expected_words);
      for (int beat = 0; beat < beats; beat++) data.push_back({words[3 + 2 * beat], words[2 + 2 * beat]});
      for (int group = 0; group < (beats + 3) / 4; group++) begin
        strobe_word = words[2 + 2 * beats + group];
        for (int lane = 0; lane < 4; lane++) begin
          if (4 * group + lane < beats) strobe.push_back(strobe_word[8 * lane +: 8]);
          else if (strobe_word[8 * lane +: 8] != 0) return $sformatf("strobe byte past the last beat in %08h", strobe_word);
        end
      end
      return "";
    endfunction

    // compare with an expected frame, all fields but the tag
    function string differs(request_frame other);
      if (vc != other.vc) return $sformatf("vc %0d, expected %0d", vc, other.vc);
      if (id != other.id) return $sformatf("id %0d, expected %0d", id, other.id);
      if (kind != other.kind) return $sformatf("kind %0d, expected %0d", kind, other.kind);
      if (beats != other.beats) return $sformatf("%0d beats, expected %0d", beats, other.beats);
      if (address != other.address) return $sformatf("address %08h, expected %08h", address, other.address);
      if ({size, burst, lock, cache, prot, qos} != {other.size, other.burst, other.lock, other.cache, other.prot, other.qos})
        return $sformatf("header %08h, expected %08h", header(), other.header());
      if (last != other.last) return $sformatf("last %0d, expected %0d", last, other.last);
      for (int beat = 0; beat < data.size() && beat < other.data.size(); beat++) begin
        if (strobe[beat] != other.strobe[beat]) return $sformatf("beat %0d strobe %02h, expected %02h", beat, strobe[beat], other.strobe[beat]);
        for (int lane = 0; lane < 8; lane++)
          if (other.strobe[beat][lane] && data[beat][8 * lane +: 8] != other.data[beat][8 * lane +: 8])
            return $sformatf("beat %0d data %016h, expected %016h under strobe %02h", beat, data[beat], other.data[beat], other.strobe[beat]);
      end
      return "";
    endfunction
  endclass

  // cut a burst into the frames the slave is expected to send
  function automatic void split_burst(axi_burst burst, ref request_frame frames[$]);
    request_frame frame;
    int first;
    int count;
    frames = {};
    first = 0;
    while (first < burst.beats) begin
      count = burst.beats - first;
      if (burst.kind != BURST_WRAP && count > burst.piece_beats()) count = burst.piece_beats();
      frame = new();
      frame.vc = burst.vc;
      frame.id = burst.id;
      frame.kind = burst.write ? KIND_WRITE : KIND_READ;
      frame.tag = 0;
      frame.beats = count;
      frame.size = burst.size;
      frame.burst = burst.kind;
      frame.lock = burst.lock;
      frame.cache = burst.cache;
      frame.prot = burst.prot;
      frame.qos = burst.qos;
      frame.last = burst.write ? (first + count == burst.beats) : 1'b1;
      frame.address = burst.piece_address(first);
      frame.burst_serial = burst.serial;
      frame.owner = burst;
      frame.optional = 0;
      if (burst.write) begin
        for (int beat = first; beat < first + count; beat++) begin
          frame.data.push_back(burst.data[beat]);
          frame.strobe.push_back(burst.strobe[beat]);
        end
      end
      frames.push_back(frame);
      first += count;
    end
  endfunction

  // a byte-addressed memory
  class byte_memory;
    logic [7:0] store[logic [31:0]];
    logic [7:0] salt;

    function new(logic [7:0] memory_salt);
      salt = memory_salt;
    endfunction

    function logic [7:0] read_byte(logic [31:0] address);
      if (store.exists(address)) return store[address];
      return initial_byte(address, salt);
    endfunction

    function void write_byte(logic [31:0] address, logic [7:0] value);
      store[address] = value;
    endfunction

    function logic [63:0] read_beat(logic [31:0] address);
      logic [63:0] value;
      for (int lane = 0; lane < 8; lane++) value[8 * lane +: 8] = read_byte({address[31:3], 3'b000} + 32'(lane));
      return value;
    endfunction

    // a beat is written only outside the error regions
    function void write_beat(logic [31:0] address, logic [63:0] value, logic [7:0] strobe);
      if (region_response(address) != RESP_OKAY) return;
      for (int lane = 0; lane < 8; lane++)
        if (strobe[lane]) write_byte({address[31:3], 3'b000} + 32'(lane), value[8 * lane +: 8]);
    endfunction
  endclass

  // expected contents of a memory, with bytes whose value the order of events leaves open
  class memory_image;
    logic [7:0]  value[logic [31:0]];
    bit          unknown[logic [31:0]];
    int          pending[logic [31:0]];
    int unsigned version[logic [31:0]];
    logic [7:0]  salt;

    function new(logic [7:0] memory_salt);
      salt = memory_salt;
    endfunction

    function logic [7:0] expected(logic [31:0] address);
      if (value.exists(address)) return value[address];
      return initial_byte(address, salt);
    endfunction

    function bit settled(logic [31:0] address);
      if (unknown.exists(address)) return 0;
      if (pending.exists(address) && pending[address] != 0) return 0;
      return 1;
    endfunction

    function int unsigned byte_version(logic [31:0] address);
      if (version.exists(address)) return version[address];
      return 0;
    endfunction

    function void bump(logic [31:0] address);
      version[address] = byte_version(address) + 1;
    endfunction

    function void hold(logic [31:0] address);
      if (!pending.exists(address)) pending[address] = 0;
      pending[address] = pending[address] + 1;
      bump(address);
    endfunction

    function void release_byte(logic [31:0] address);
      if (pending.exists(address) && pending[address] > 0) pending[address] = pending[address] - 1;
      bump(address);
    endfunction

    function void commit(logic [31:0] address, logic [7:0] data);
      if (pending.exists(address) && pending[address] > 1) unknown[address] = 1;
      else if (unknown.exists(address)) unknown.delete(address);
      value[address] = data;
      release_byte(address);
    endfunction

    function void forget(logic [31:0] address);
      unknown[address] = 1;
      release_byte(address);
    endfunction

    // pending marks of a write burst, taken at acceptance
    function void hold_burst(axi_burst burst);
      logic [31:0] base;
      for (int beat = 0; beat < burst.beats; beat++) begin
        base = {burst.beat_address(beat)[31:3], 3'b000};
        for (int lane = 0; lane < 8; lane++)
          if (burst.strobe[beat][lane] && burst.lane_mask(beat)[lane] && region_response(base) == RESP_OKAY)
            hold(base + 32'(lane));
      end
    endfunction

    // outcome of a write burst: done, not done, or done in part
    function void finish_burst(axi_burst burst, bit done, bit maybe);
      logic [31:0] base;
      logic [31:0] address;
      for (int beat = 0; beat < burst.beats; beat++) begin
        base = {burst.beat_address(beat)[31:3], 3'b000};
        for (int lane = 0; lane < 8; lane++) begin
          if (burst.strobe[beat][lane] && burst.lane_mask(beat)[lane] && region_response(base) == RESP_OKAY) begin
            address = base + 32'(lane);
            if (maybe) forget(address);
            else if (done) commit(address, burst.data[beat][8 * lane +: 8]);
            else release_byte(address);
          end
        end
      end
    endfunction

    // read snapshot at acceptance
    function void snapshot(axi_burst burst);
      logic [31:0] address;
      int index;
      burst.expected_byte = new[burst.beats * 8];
      burst.checkable = new[burst.beats * 8];
      burst.version = new[burst.beats * 8];
      for (int beat = 0; beat < burst.beats; beat++) begin
        for (int lane = 0; lane < 8; lane++) begin
          index = 8 * beat + lane;
          address = {burst.beat_address(beat)[31:3], 3'b000} + 32'(lane);
          burst.expected_byte[index] = expected(address);
          burst.checkable[index] = burst.lane_mask(beat)[lane] && settled(address);
          burst.version[index] = byte_version(address);
        end
      end
    endfunction

    // a read byte is judged only when no write could have moved it since the snapshot
    function bit still_checkable(axi_burst burst, int beat, int lane);
      logic [31:0] address;
      int index;
      index = 8 * beat + lane;
      address = {burst.beat_address(beat)[31:3], 3'b000} + 32'(lane);
      return burst.checkable[index] && settled(address) && byte_version(address) == burst.version[index];
    endfunction

    // compare with a memory; returns the number of bytes that differ
    function int compare(byte_memory memory, string name, int limit);
      int errors;
      errors = 0;
      foreach (value[address]) begin
        if (settled(address) && memory.read_byte(address) != value[address]) begin
          if (errors < limit)
            $display("BENCH FAIL %s byte %08h holds %02h, expected %02h", name, address, memory.read_byte(address), value[address]);
          errors++;
        end
      end
      foreach (memory.store[address]) begin
        if (!value.exists(address) && !unknown.exists(address) && memory.store[address] != initial_byte(address, salt)) begin
          if (errors < limit)
            $display("BENCH FAIL %s byte %08h written with %02h but never by a finished burst", name, address, memory.store[address]);
          errors++;
        end
      end
      return errors;
    endfunction
  endclass

  // a frame as received
  class link_frame;
    logic [2:0]  vc;
    logic [7:0]  seq;
    logic [31:0] payload[$];
  endclass

  // receive rules and link states of one end, fed with the words it receives
  class link_receiver;
    string       name;
    logic [7:0]  role;
    logic [1:0]  state;
    bit          in_frame;
    bit          frame_live;
    logic [2:0]  frame_vc;
    logic [7:0]  frame_seq;
    logic [31:0] frame_sdf;
    logic [31:0] frame_payload[$];
    logic [7:0]  expected;
    bit          nack_outstanding;
    bit          slot_full[8];
    int unsigned events[EVENTS];

    // results of the words taken since the caller last cleared them
    bit          ack_queued;
    logic [7:0]  ack_number;
    bit          nack_queued;
    logic [7:0]  nack_number;
    logic [7:0]  nack_numbers[$];
    logic [31:0] controls[$];
    link_frame   committed[$];
    link_frame   aborted[$];
    bit          restarted;
    bit          ready_answer;

    // quiet time after every entry to INIT; where the entry time is known only to within a few
    // cycles, the doubtful cycles follow the sure ones and a word taken in them is counted apart
    int          quiet_length;
    int          quiet_left;
    int          doubt_left;
    int          doubtful_words;

    function new(string receiver_name, logic [7:0] role_mask);
      name = receiver_name;
      role = role_mask;
      foreach (events[i]) events[i] = 0;
      quiet_length = LINK_QUIET_CYCLES;
      doubtful_words = 0;
      reset_link();
      state = STATE_INIT;
      begin_quiet(quiet_length, 0);
    endfunction

    // the next tick() falls in the same cycle, so one more is loaded
    function void begin_quiet(int sure, int doubt);
      quiet_left = sure + 1;
      doubt_left = doubt;
    endfunction

    function void tick();
      if (quiet_left > 0) quiet_left--;
      else if (doubt_left > 0) doubt_left--;
    endfunction

    function bit doubtful();
      return quiet_left == 0 && doubt_left > 0;
    endfunction

    function void reset_link();
      in_frame = 0;
      frame_live = 0;
      expected = 0;
      nack_outstanding = 0;
      foreach (slot_full[i]) slot_full[i] = 0;
      ack_queued = 0;
      nack_queued = 0;
    endfunction

    function void restart();
      reset_link();
      state = STATE_INIT;
      restarted = 1;
      begin_quiet(quiet_length, 0);
    endfunction

    function void queue_nack(logic [7:0] number);
      nack_queued = 1;
      nack_number = number;
      nack_numbers.push_back(number);
      nack_outstanding = 1;
    endfunction

    function void queue_ack(logic [7:0] number);
      ack_queued = 1;
      ack_number = number;
    endfunction

    // an abandoned frame queues no nack: the next sdf shows the gap
    function void abandon();
      link_frame frame;
      if (in_frame && frame_live) begin
        frame = new();
        frame.vc = frame_vc;
        frame.seq = frame_seq;
        aborted.push_back(frame);
      end
      in_frame = 0;
      frame_live = 0;
    endfunction

    function void framing_error();
      events[EV_RX_FRAMING]++;
    endfunction

    function bit kind_allowed(logic [2:0] vc, logic [1:0] kind);
      if (kind == KIND_WRITE || kind == KIND_READ) return role[vc] == 1'b0;
      return role[vc] == 1'b1;
    endfunction

    function void take_sdf(logic [31:0] word);
      logic [7:0] seq;
      logic [7:0] behind;
      abandon();
      seq = word[23:16];
      in_frame = 1;
      frame_live = 0;
      frame_vc = word[10:8];
      frame_seq = seq;
      frame_sdf = word;
      frame_payload = {};
      if (state != STATE_RUN) return;
      behind = expected - seq;
      if (seq == expected) begin
        nack_outstanding = 0;
        if (slot_full[frame_vc]) begin
          events[EV_RX_CREDIT]++;
          queue_nack(expected);
        end else begin
          frame_live = 1;
        end
      end else if (behind >= 1 && behind <= 128) begin
        events[EV_RX_DUPLICATE]++;
        queue_ack(expected - 8'd1);
      end else begin
        events[EV_RX_SEQ_GAP]++;
        if (!nack_outstanding) queue_nack(expected);
      end
    endfunction

    function void take_edf(logic [31:0] word);
      link_frame frame;
      logic [15:0] crc;
      if (frame_payload.size() < 2) begin
        framing_error();
        abandon();
        return;
      end
      if (frame_live) begin
        crc = frame_crc(frame_sdf, frame_payload);
        if (crc != word[31:16]) begin
          events[EV_RX_CRC]++;
          queue_nack(expected);
        end else begin
          if (kind_allowed(frame_vc, frame_payload[0][1:0])) begin
            slot_full[frame_vc] = 1;
            frame = new();
            frame.vc = frame_vc;
            frame.seq = frame_seq;
            frame.payload = frame_payload;
            committed.push_back(frame);
          end else begin
            events[EV_RX_KIND]++;
          end
          expected = expected + 8'd1;
          queue_ack(expected - 8'd1);
        end
      end
      in_frame = 0;
      frame_live = 0;
    endfunction

    function void take_control(logic [31:0] word);
      logic [7:0] mask;
      if (word[7:0] == CHAR_IDLE) return;
      if (word[7:0] == CHAR_INIT || word[7:0] == CHAR_READY) begin
        mask = word[15:8];
        if (quiet_left > 0) return;
        if (doubt_left > 0) begin
          doubtful_words++;
          return;
        end
        if (state == STATE_RUN) begin
          if (word[7:0] == CHAR_INIT) begin
            restart();
            return;
          end
          if (word[16] == 1'b0) ready_answer = 1;
          return;
        end
        if (mask != ~role) begin
          events[EV_ROLE]++;
          return;
        end

        // INIT leaves only on INIT or READY with answer 0, and READY ignores INIT
        if (state == STATE_INIT) begin
          if (word[7:0] == CHAR_INIT || word[16] == 1'b0) state = STATE_READY;
        end else if (word[7:0] == CHAR_READY) begin
          state = STATE_RUN;
        end
        return;
      end
      controls.push_back(word);
    endfunction

    // one word outside any frame or inside one; returns 0 for a framing error
    function void take_word(logic [31:0] word, logic [3:0] flags);
      if (flags == FLAGS_DATA) begin
        if (!in_frame) begin
          framing_error();
          return;
        end
        frame_payload.push_back(word);
        if (frame_payload.size() > FRAME_MAX_WORDS) begin
          framing_error();
          abandon();
        end
        return;
      end
      if (flags != FLAGS_CONTROL || !known_character(word[7:0])) begin
        framing_error();
        abandon();
        return;
      end
      if (!control_word_good(word)) begin
        events[EV_RX_CTRL_CRC]++;
        return;
      end
      if (word[7:0] == CHAR_SDF) begin
        take_sdf(word);
        return;
      end
      if (word[7:0] == CHAR_EDF) begin
        if (!in_frame) begin
          framing_error();
          return;
        end
        take_edf(word);
        return;
      end
      take_control(word);
    endfunction

    function bit is_control(logic [31:0] word, logic [3:0] flags);
      return flags == FLAGS_CONTROL && word[7:0] != CHAR_SDF && word[7:0] != CHAR_EDF;
    endfunction

    function bit is_data(logic [3:0] flags);
      return flags == FLAGS_DATA;
    endfunction

    function bit is_char(logic [31:0] word, logic [3:0] flags, logic [7:0] character);
      return flags == FLAGS_CONTROL && word[7:0] == character;
    endfunction

    // one link cycle; inside a frame only the four cycle kinds and an sdf cycle are legal
    function void take_cycle(logic [63:0] data, logic [7:0] flags);
      logic [31:0] word0;
      logic [31:0] word1;
      logic [3:0]  flags0;
      logic [3:0]  flags1;
      bit legal;
      word0 = data[31:0];
      word1 = data[63:32];
      flags0 = flags[3:0];
      flags1 = flags[7:4];
      if (in_frame) begin
        legal = (is_data(flags0) && is_data(flags1))
             || (is_data(flags0) && is_char(word1, flags1, CHAR_EDF))
             || (is_char(word0, flags0, CHAR_EDF) && is_control(word1, flags1))
             || (is_control(word0, flags0) && is_control(word1, flags1))
             || (is_char(word0, flags0, CHAR_SDF) && is_data(flags1));
        if (!legal) begin
          framing_error();
          abandon();
          return;
        end
      end else if (is_char(word1, flags1, CHAR_SDF) && control_word_good(word1)) begin
        take_word(word0, flags0);
        framing_error();
        return;
      end
      // an sdf needs the first payload word beside it; one with reserved bits set is only a bad control word
      if (is_char(word0, flags0, CHAR_SDF) && control_word_good(word0) && !is_data(flags1)) begin
        framing_error();
        abandon();
        if (is_control(word1, flags1)) take_word(word1, flags1);
        return;
      end
      take_word(word0, flags0);
      take_word(word1, flags1);
    endfunction
  endclass

  // expected order of new frames among eligible virtual channels
  function automatic void predict_selection(logic [7:0] eligible, logic [15:0] priority_field,
                                            logic [7:0] reserved, logic [2:0] last_sender,
                                            ref logic [2:0] order[$]);
    logic [7:0] left;
    int best;
    int best_priority;
    bit best_reserved;
    int candidate;
    order = {};
    left = eligible;
    while (left != 0) begin
      best = -1;
      best_priority = -1;
      best_reserved = 0;
      for (int step = 1; step <= 8; step++) begin
        candidate = (int'(last_sender) + step) % 8;
        if (!left[candidate]) continue;
        if (int'(priority_field[2 * candidate +: 2]) > best_priority
            || (int'(priority_field[2 * candidate +: 2]) == best_priority && reserved[candidate] && !best_reserved)) begin
          best = candidate;
          best_priority = int'(priority_field[2 * candidate +: 2]);
          best_reserved = reserved[candidate];
        end
      end
      order.push_back(3'(best));
      left[best] = 1'b0;
      last_sender = 3'(best);
    end
  endfunction

endpackage

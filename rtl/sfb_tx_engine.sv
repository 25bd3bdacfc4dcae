module sfb_tx_engine (
  input  logic         clk,
  input  logic         rst_n,
  output logic [63:0]  ltx_data,
  output logic [7:0]   ltx_flag,
  output logic         ltx_valid,
  input  logic         ltx_ready,
  output logic         txb_rd_en,
  output logic [7:0]   txb_rd_addr,
  input  logic [63:0]  txb_rd_data,
  input  logic [15:0]  txb_rd_flag,
  output logic         rtb_en,
  output logic         rtb_we,
  output logic [7:0]   rtb_addr,
  output logic [95:0]  rtb_wr_data,
  input  logic [95:0]  rtb_rd_data,
  input  logic [7:0]   tx_post,
  input  logic [55:0]  tx_post_words,
  output logic [7:0]   tx_slot_busy,
  output logic [47:0]  tx_slot_safe,
  input  logic         request_valid,
  input  logic [2:0]   request_vc,
  input  logic [63:0]  request_data,
  output logic         request_taken,
  input  logic [1:0]   rxc_valid,
  input  logic [31:0]  rxc_word0,
  input  logic [31:0]  rxc_word1,
  input  logic         ack_pending,
  input  logic [7:0]   ack_seq,
  output logic         ack_taken,
  input  logic         nack_pending,
  input  logic [7:0]   nack_seq,
  output logic         nack_taken,
  input  logic [7:0]   fct_pending,
  input  logic [31:0]  fct_count,
  output logic         fct_taken,
  output logic [2:0]   fct_taken_vc,
  input  logic [7:0]   role_cfg,
  input  logic         restart_req,
  output logic [7:0]   role,
  output logic [1:0]   link_state,
  output logic         link_run,
  output logic         link_flush,
  input  logic [15:0]  qos_priority,
  input  logic [63:0]  qos_reserve,
  input  logic [15:0]  timeout_cycles,
  output logic [sfb_pkg::EVENTS-1:0] events
);

  import sfb_pkg::*;

  // one link cycle on its way from issue to the output queue
  typedef struct packed {
    logic       valid;
    logic       control;
    logic       link;
    logic       link_ready;
    logic       first;
    logic       read;
    logic       request;
    logic       edf;
    logic       low_only;
    logic       odd;
    logic       replay;
    logic       retry;
    logic       last;
    logic [2:0] vc;
    logic [7:0] seq;
    logic [6:0] words;
    logic [4:0] entry;
  } step_t;

  localparam logic [31:0] IDLE_WORD = control_word(CHAR_IDLE, 16'h0000);

  // link state
  logic [1:0]  state;
  logic        running;
  logic        start_pending;
  logic [3:0]  link_timer;
  logic        ready_answer;
  logic        restart;
  logic [8:0]  quiet_timer;
  logic        replay_sending;
  logic        quiet;

  // acknowledgement window and retry table
  logic [7:0]  oldest;
  logic [7:0]  commit_seq;
  logic [7:0]  issue_seq;
  logic [7:0]  unacked;
  logic [7:0]  issued;
  logic        window_full;
  logic [2:0]  table_vc [8];
  logic [6:0]  table_words [8];

  // replay
  logic        replay_request;
  logic        replay_active;
  logic [7:0]  replay_next;
  logic [15:0] timeout_timer;
  logic        timeout_hit;

  // posted frames and credit
  logic [7:0]  posted;
  logic [6:0]  post_words [8];
  logic [7:0]  credit;
  logic [3:0]  last_count [8];
  logic [7:0]  sent_count [8];
  logic [7:0]  under_reserve;
  logic [9:0]  window_timer;
  logic [5:0]  safe [8];

  // new frames issued and not yet committed, oldest first
  logic [1:0]  flight_valid;
  logic [2:0]  flight_vc [2];
  logic [1:0]  flight_request;
  logic [7:0]  flight_mask;

  // new frames cut off by a replay, resent first and in order
  logic [1:0]  abort_valid;
  logic [2:0]  abort_vc [2];
  logic [1:0]  abort_request;

  // read request frame held by the slave
  logic        request_ready;
  logic        request_first;
  logic [7:0]  request_on;
  logic [7:0]  request_turn;

  // frame selection
  logic [7:0]  eligible;
  logic        select_found;
  logic [2:0]  select_vc;
  logic        chosen_valid;
  logic [2:0]  chosen_vc;
  logic        chosen_request;
  logic [2:0]  last_sender;

  // frame being issued
  logic        frame_busy;
  logic        frame_replay;
  logic        frame_request;
  logic [2:0]  frame_vc;
  logic [7:0]  frame_seq;
  logic [6:0]  frame_words;
  logic [5:0]  frame_cycle;
  logic [4:0]  frame_last_entry;
  logic [5:0]  frame_split;

  // pipeline
  step_t       issue;
  step_t       stage_a;
  step_t       stage_m;
  step_t       stage_d;
  logic [15:0] sdf_crc_m;
  logic [15:0] sdf_crc_d;
  logic [15:0] sdf_crc;
  logic [63:0] txb_data_q;
  logic [7:0]  txb_flag_q;
  logic [71:0] rtb_data_q;
  logic [4:0]  out_filled;
  logic [1:0]  in_flight;
  logic        control_in_flight;
  logic        space;
  logic        space_after_kill;

  // issue decisions
  logic        kill;
  logic        start_frame;
  logic        start_replay;
  logic        start_new;
  logic        continue_frame;
  logic        issue_control;
  logic        issue_link;
  logic        replay_done;
  logic [7:0]  start_seq;
  logic [2:0]  start_vc;
  logic [6:0]  start_words;
  logic [4:0]  start_last_entry;
  logic [5:0]  start_split;
  logic        urgent;
  logic        any_pending;
  logic [6:0]  ack_wait;
  logic [6:0]  fct_wait [8];
  logic [7:0]  fct_overdue;

  // output step
  logic [63:0] entry_data;
  logic [7:0]  entry_flag;
  logic [31:0] prev_hi;
  logic [3:0]  prev_hi_flag;
  logic [15:0] crc;
  logic [15:0] crc_in;
  logic [15:0] crc_step64;
  logic [15:0] crc_step32;
  logic        push;
  logic [63:0] push_data;
  logic [7:0]  push_flag;
  logic        commit;
  logic        rtb_write;
  logic [3:0]  have;
  logic [3:0]  first_pick;
  logic [3:0]  second_pick;
  logic [3:0]  taken;
  logic [31:0] first_word;
  logic [31:0] second_word;
  logic [2:0]  fct_vc;
  logic [31:0] nack_word;
  logic [31:0] ack_word;
  logic [31:0] fct_word;
  logic [31:0] answer_word;
  logic [31:0] init_word;
  logic [31:0] ready_word;
  logic [31:0] sdf_word;
  logic [31:0] sdf_word_d;
  logic [31:0] edf_word;

  // received control words
  logic [1:0]  is_ack;
  logic [1:0]  is_nack;
  logic [1:0]  is_fct;
  logic [1:0]  is_init;
  logic [1:0]  is_ready;
  logic [1:0]  mask_ok;
  logic [1:0]  answer;
  logic [7:0]  number [2];
  logic [2:0]  fct_rx_vc [2];
  logic [3:0]  fct_rx_count [2];
  logic [1:0]  nack_in_window;
  logic [1:0]  ack_in_window;
  logic        nack_accept;
  logic        ack_accept;
  logic [7:0]  new_oldest;
  logic        any_init_ok;
  logic        any_ready_ok;
  logic        any_init;
  logic [1:0]  nack_at_end;
  logic        any_ready_first;
  logic        role_error;
  logic [7:0]  replay_behind;
  logic        replay_unsent;
  logic [7:0]  replay_from;
  logic        nack_covered;
  logic [7:0]  commit_last;

  assign running = state == LINK_RUN;
  assign link_state = state;
  assign tx_slot_busy = posted;
  assign unacked = commit_seq - oldest;
  assign issued = issue_seq - oldest;

  // decode of received control words
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      logic [31:0] word;
      word = (w == 0) ? rxc_word0 : rxc_word1;
      is_ack[w] = rxc_valid[w] && word[7:0] == CHAR_ACK;
      is_nack[w] = rxc_valid[w] && word[7:0] == CHAR_NACK;
      is_fct[w] = rxc_valid[w] && word[7:0] == CHAR_FCT;
      is_init[w] = rxc_valid[w] && word[7:0] == CHAR_INIT;
      is_ready[w] = rxc_valid[w] && word[7:0] == CHAR_READY;
      mask_ok[w] = word[15:8] == ~role;
      answer[w] = word[16];
      number[w] = word[15:8];
      fct_rx_vc[w] = word[10:8];
      fct_rx_count[w] = word[15:12];
      nack_in_window[w] = is_nack[w] && (number[w] - oldest) < unacked;
      nack_at_end[w] = is_nack[w] && unacked != 8'd0 && (number[w] - oldest) == unacked;
      ack_in_window[w] = is_ack[w] && (number[w] - oldest) < unacked;
    end
  end

  // The later word wins, and a nack wins over an ack of the same cycle. A nack that names the
  // next new frame acknowledges every frame and asks for no replay, since nothing is missing.
  always_comb begin
    nack_accept = running && |nack_in_window;
    ack_accept = running && !nack_accept && |(ack_in_window | nack_at_end);
    if (nack_accept) begin
      new_oldest = nack_in_window[1] ? number[1] : number[0];
    end else if (ack_in_window[1] || nack_at_end[1]) begin
      new_oldest = ack_in_window[1] ? number[1] + 8'd1 : number[1];
    end else begin
      new_oldest = ack_in_window[0] ? number[0] + 8'd1 : number[0];
    end
    any_init_ok = !quiet && |(is_init & mask_ok);
    any_ready_ok = !quiet && |(is_ready & mask_ok);
    any_ready_first = !quiet && |(is_ready & mask_ok & ~answer);
    any_init = !quiet && |is_init;
    role_error = !quiet && !running && |((is_init | is_ready) & ~mask_ok);
    restart = start_pending || restart_req || (running && any_init);
  end

  // Received words are dropped for 256 cycles after every entry to INIT, so that words of the
  // previous link, still on their way, cannot start the new one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_timer <= '0;
    end else if (restart) begin
      quiet_timer <= 9'd256;
    end else if (quiet_timer != 9'd0) begin
      quiet_timer <= quiet_timer - 9'd1;
    end
  end

  assign quiet = quiet_timer != 9'd0;

  // link state machine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= LINK_INIT;
      start_pending <= 1'b1;
      link_flush <= 1'b0;
      link_run <= 1'b0;
      role <= 8'h00;
    end else begin
      start_pending <= 1'b0;
      link_flush <= restart;
      if (restart) begin
        state <= LINK_INIT;
        link_run <= 1'b0;
        role <= role_cfg;
      end else if (state == LINK_INIT && (any_init_ok || any_ready_first)) begin
        state <= LINK_READY;
      end else if (state == LINK_READY && any_ready_ok) begin
        state <= LINK_RUN;
        link_run <= 1'b1;
      end
    end
  end

  // init and ready repeat every 16 cycles, at once on entry to a state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_timer <= '0;
      ready_answer <= 1'b0;
    end else if (link_flush) begin
      link_timer <= '0;
      ready_answer <= 1'b0;
    end else begin
      if (state == LINK_INIT && (any_init_ok || any_ready_first)) begin
        link_timer <= '0;
      end else if (link_timer != 4'd0 || issue_link) begin
        link_timer <= link_timer + 4'd1;
      end
      if (running && any_ready_first) begin
        ready_answer <= 1'b1;
      end else if (taken[3]) begin
        ready_answer <= 1'b0;
      end
    end
  end

  // eligibility and selection, registered for the next frame start. the read request register
  // counts as a second slot of its vc, and the two take turns when both hold a frame.
  assign request_ready = request_valid && !request_taken && !(flight_valid[0] && flight_request[0]) && !(flight_valid[1] && flight_request[1]);
  assign request_first = request_ready && (!posted[request_vc] || request_turn[request_vc]);

  always_comb begin
    for (int v = 0; v < 8; v++) begin
      flight_mask[v] = (flight_valid[0] && flight_vc[0] == 3'(v)) || (flight_valid[1] && flight_vc[1] == 3'(v));
      request_on[v] = request_ready && request_vc == 3'(v);
      eligible[v] = (posted[v] || request_on[v]) && credit[v] && !flight_mask[v];
    end
    if (!running || replay_active || replay_request || window_full) begin
      eligible = '0;
    end
  end

  sfb_tx_select u_select (
    .eligible      (eligible),
    .qos_priority  (qos_priority),
    .under_reserve (under_reserve),
    .last_vc       (last_sender),
    .found         (select_found),
    .vc            (select_vc)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen_valid <= 1'b0;
      chosen_vc <= '0;
      chosen_request <= 1'b0;
    end else if (link_flush) begin
      chosen_valid <= 1'b0;
      chosen_vc <= '0;
      chosen_request <= 1'b0;
    end else if (abort_valid[0]) begin
      chosen_valid <= eligible[abort_vc[0]];
      chosen_vc <= abort_vc[0];
      chosen_request <= abort_request[0];
    end else begin
      chosen_valid <= select_found;
      chosen_vc <= select_vc;
      chosen_request <= request_first && select_vc == request_vc;
    end
  end

  // one link cycle is issued a cycle while the output queue has room for all steps in flight.
  // the queue fills from entry 0 up, so room for n more words is a single bit.
  always_comb begin
    in_flight = 2'(stage_a.valid) + 2'(stage_m.valid) + 2'(stage_d.valid);
    control_in_flight = (stage_a.valid && (stage_a.control || (stage_a.edf && stage_a.odd)))
                     || (stage_m.valid && (stage_m.control || (stage_m.edf && stage_m.odd)))
                     || (stage_d.valid && (stage_d.control || (stage_d.edf && stage_d.odd)));
    space = !out_filled[3'd4 - 3'(in_flight)];
    space_after_kill = !out_filled[4];
    any_pending = nack_pending || ack_pending || |fct_pending || ready_answer;
    for (int v = 0; v < 8; v++) begin
      fct_overdue[v] = fct_wait[v][6];
    end
    urgent = nack_pending || ready_answer || ack_wait[6] || |fct_overdue;
    replay_done = replay_active && replay_next == commit_seq;
  end

  always_comb begin
    kill = 1'b0;
    start_replay = 1'b0;
    start_new = 1'b0;
    continue_frame = 1'b0;
    issue_control = 1'b0;
    issue_link = 1'b0;
    if (!running) begin
      issue_link = !link_flush && link_timer == 4'd0 && space;
    end else if (replay_request) begin
      if (space_after_kill && commit_seq != oldest) begin
        kill = 1'b1;
        start_replay = 1'b1;
      end
    end else if (space) begin
      if (urgent && !control_in_flight) begin
        issue_control = 1'b1;
      end else if (frame_busy) begin
        continue_frame = 1'b1;
      end else if (replay_active && !replay_done) begin
        start_replay = 1'b1;
      end else if (!replay_active && chosen_valid) begin
        start_new = 1'b1;
      end else if (any_pending && !control_in_flight) begin
        issue_control = 1'b1;
      end
    end
    start_frame = start_replay || start_new;
  end

  always_comb begin
    if (start_replay) begin
      start_seq = replay_request ? oldest : replay_next;
      start_vc = table_vc[start_seq[2:0]];
      start_words = table_words[start_seq[2:0]];
      start_split = 6'd32;
    end else begin
      start_seq = issue_seq;
      start_vc = chosen_vc;
      start_words = chosen_request ? 7'd2 : post_words[chosen_vc];
      start_split = chosen_request ? 6'd0 : safe[chosen_vc];
    end
    start_last_entry = 5'((start_words - 7'd1) >> 1);
  end

  always_comb begin
    issue = '0;
    if (start_frame) begin
      issue.valid = 1'b1;
      issue.first = 1'b1;
      issue.read = 1'b1;
      issue.request = start_new && chosen_request;
      issue.odd = start_words[0];
      issue.replay = start_replay;
      issue.retry = start_split != 6'd0;
      issue.last = start_last_entry == 5'd0;
      issue.vc = start_vc;
      issue.seq = start_seq;
      issue.words = start_words;
      issue.entry = 5'd0;
    end else if (continue_frame) begin
      issue.valid = 1'b1;
      issue.read = frame_cycle[4:0] <= frame_last_entry && !frame_cycle[5];
      issue.edf = !issue.read;
      issue.low_only = issue.read && frame_cycle[4:0] == frame_last_entry && frame_words[0];
      issue.odd = frame_words[0];
      issue.request = frame_request;
      issue.replay = frame_replay;
      issue.retry = {1'b0, frame_cycle[4:0]} < frame_split;
      issue.last = frame_cycle[4:0] == frame_last_entry;
      issue.vc = frame_vc;
      issue.seq = frame_seq;
      issue.words = frame_words;
      issue.entry = frame_cycle[4:0];
    end else if (issue_control) begin
      issue.valid = 1'b1;
      issue.control = 1'b1;
    end else if (issue_link) begin
      issue.valid = 1'b1;
      issue.link = 1'b1;
      issue.link_ready = state == LINK_READY;
    end
  end

  // frame being issued
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_busy <= 1'b0;
      frame_replay <= 1'b0;
      frame_request <= 1'b0;
      frame_vc <= '0;
      frame_seq <= '0;
      frame_words <= '0;
      frame_cycle <= '0;
      frame_last_entry <= '0;
      frame_split <= '0;
    end else if (link_flush) begin
      frame_busy <= 1'b0;
    end else if (start_frame) begin
      frame_busy <= 1'b1;
      frame_replay <= start_replay;
      frame_request <= issue.request;
      frame_vc <= start_vc;
      frame_seq <= start_seq;
      frame_words <= start_words;
      frame_cycle <= 6'd1;
      frame_last_entry <= start_last_entry;
      frame_split <= start_split;
    end else if (continue_frame) begin
      frame_cycle <= frame_cycle + 6'd1;
      if (issue.edf) begin
        frame_busy <= 1'b0;
      end
    end
  end

  // a replay start drops every step not yet in the output queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_a <= '0;
      stage_m <= '0;
      stage_d <= '0;
    end else if (link_flush) begin
      stage_a <= '0;
      stage_m <= '0;
      stage_d <= '0;
    end else begin
      stage_a <= issue;
      stage_m <= kill ? '0 : stage_a;
      stage_d <= kill ? '0 : stage_m;
    end
  end

  always_ff @(posedge clk) begin
    sdf_crc_m <= sdf_crc;
    sdf_crc_d <= sdf_crc_m;
  end

  assign sdf_word = {8'h00, stage_a.seq, 5'b00000, stage_a.vc, CHAR_SDF};

  sfb_crc16_step #(
    .WIDTH (32)
  ) u_sdf_crc (
    .crc   (16'hFFFF),
    .data  (sdf_word),
    .next  (sdf_crc)
  );

  // transmit buffer reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      txb_rd_en <= 1'b0;
      txb_rd_addr <= '0;
    end else begin
      txb_rd_en <= issue.read && !issue.retry && !issue.request;
      txb_rd_addr <= {issue.vc, issue.entry};
    end
  end

  // memory outputs are registered with no logic in front
  always_ff @(posedge clk) begin
    txb_data_q <= txb_rd_data;
    txb_flag_q <= txb_rd_flag[7:0];
    rtb_data_q <= {rtb_rd_data[83:48], rtb_rd_data[35:0]};
  end

  // retry entries are read at issue and transmit buffer entries are copied in at the output
  // step, so the write takes the port without looking at the issue. the two never meet. a replay
  // starts by dropping every step not yet pushed, and only the first new frame after a replay
  // has retry entries. within a frame the retry entries come first, and the first copy is
  // written three cycles after the last retry read.
  assign rtb_write = push && stage_d.read && !stage_d.retry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rtb_en <= 1'b0;
      rtb_we <= 1'b0;
    end else begin
      rtb_en <= (issue.read && issue.retry) || rtb_write;
      rtb_we <= rtb_write;
    end
  end

  always_ff @(posedge clk) begin
    if (rtb_write) begin
      rtb_addr <= {stage_d.seq[2:0], stage_d.entry};
      rtb_wr_data <= {12'h000, entry_flag[7:4], entry_data[63:32], 12'h000, entry_flag[3:0], entry_data[31:0]};
    end else begin
      rtb_addr <= {issue.seq[2:0], issue.entry};
    end
  end

  // payload realignment, sdf and edf. a read request frame takes its one entry from the slave's
  // register, which holds it until the frame is committed.
  always_comb begin
    if (stage_d.retry) begin
      entry_data = {rtb_data_q[67:36], rtb_data_q[31:0]};
      entry_flag = {rtb_data_q[71:68], rtb_data_q[35:32]};
    end else if (stage_d.request) begin
      entry_data = request_data;
      entry_flag = {FLAGS_DATA, FLAGS_DATA};
    end else begin
      entry_data = txb_data_q;
      entry_flag = txb_flag_q;
    end
    crc_in = stage_d.first ? sdf_crc_d : crc;
  end

  sfb_crc16_step #(
    .WIDTH (64)
  ) u_crc64 (
    .crc   (crc_in),
    .data  (entry_data),
    .next  (crc_step64)
  );

  sfb_crc16_step #(
    .WIDTH (32)
  ) u_crc32 (
    .crc   (crc_in),
    .data  (entry_data[31:0]),
    .next  (crc_step32)
  );

  // pending control words, nack first
  always_comb begin
    fct_vc = 3'd0;
    for (int v = 7; v >= 0; v--) begin
      if (fct_pending[v]) begin
        fct_vc = 3'(v);
      end
    end
    have = {ready_answer, |fct_pending, ack_pending, nack_pending};
    first_pick = have & (~have + 4'd1);
    second_pick = (have & ~first_pick) & (~(have & ~first_pick) + 4'd1);
    nack_word = control_word(CHAR_NACK, {8'h00, nack_seq});
    ack_word = control_word(CHAR_ACK, {8'h00, ack_seq});
    fct_word = control_word(CHAR_FCT, {8'h00, fct_count[4 * fct_vc +: 4], 1'b0, fct_vc});
    answer_word = control_word(CHAR_READY, {8'h01, role});
    init_word = control_word(CHAR_INIT, {8'h00, role});
    ready_word = control_word(CHAR_READY, {8'h00, role});
    first_word = IDLE_WORD;
    second_word = IDLE_WORD;
    for (int k = 0; k < 4; k++) begin
      logic [31:0] candidate;
      case (k)
        0: candidate = nack_word;
        1: candidate = ack_word;
        2: candidate = fct_word;
        default: candidate = answer_word;
      endcase
      if (first_pick[k]) begin
        first_word = candidate;
      end
      if (second_pick[k]) begin
        second_word = candidate;
      end
    end
    sdf_word_d = {8'h00, stage_d.seq, 5'b00000, stage_d.vc, CHAR_SDF};
    edf_word = {crc[15:8], crc[7:0], 8'h00, CHAR_EDF};
  end

  always_comb begin
    push = stage_d.valid && !kill;
    push_data = {IDLE_WORD, IDLE_WORD};
    push_flag = 8'h11;
    taken = 4'b0000;
    commit = 1'b0;
    if (stage_d.link) begin
      push_data = {IDLE_WORD, stage_d.link_ready ? ready_word : init_word};
    end else if (stage_d.control) begin
      push = push && |have;
      push_data = {second_word, first_word};
      taken = first_pick | second_pick;
    end else if (stage_d.first) begin
      push_data = {entry_data[31:0], sdf_word_d};
      push_flag = {entry_flag[3:0], FLAGS_CONTROL};
    end else if (stage_d.read) begin
      push_data = {entry_data[31:0], prev_hi};
      push_flag = {entry_flag[3:0], prev_hi_flag};
    end else if (stage_d.odd) begin
      push_data = {first_word, edf_word};
      taken = first_pick;
      commit = !stage_d.replay;
    end else begin
      push_data = {edf_word, prev_hi};
      push_flag = {FLAGS_CONTROL, prev_hi_flag};
      commit = !stage_d.replay;
    end
    if (!push) begin
      taken = 4'b0000;
      commit = 1'b0;
    end
  end

  assign nack_taken = taken[0];
  assign ack_taken = taken[1];
  assign fct_taken = taken[2];
  assign fct_taken_vc = fct_vc;

  always_ff @(posedge clk) begin
    if (push && stage_d.read) begin
      prev_hi <= entry_data[63:32];
      prev_hi_flag <= entry_flag[7:4];
      crc <= stage_d.low_only ? crc_step32 : crc_step64;
    end
  end

  sfb_tx_output u_output (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (link_flush),
    .push       (push),
    .push_data  (push_data),
    .push_flag  (push_flag),
    .ltx_ready  (ltx_ready),
    .ltx_data   (ltx_data),
    .ltx_flag   (ltx_flag),
    .ltx_valid  (ltx_valid),
    .filled     (out_filled)
  );

  // an ack or fct waits for a free slot for at most 64 cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_wait <= '0;
      for (int v = 0; v < 8; v++) begin
        fct_wait[v] <= '0;
      end
    end else if (link_flush) begin
      ack_wait <= '0;
      for (int v = 0; v < 8; v++) begin
        fct_wait[v] <= '0;
      end
    end else begin
      if (taken[1] || !ack_pending) begin
        ack_wait <= '0;
      end else if (!ack_wait[6]) begin
        ack_wait <= ack_wait + 7'd1;
      end
      for (int v = 0; v < 8; v++) begin
        if ((taken[2] && fct_vc == 3'(v)) || !fct_pending[v]) begin
          fct_wait[v] <= '0;
        end else if (!fct_wait[v][6]) begin
          fct_wait[v] <= fct_wait[v] + 7'd1;
        end
      end
    end
  end

  // window and replay
  assign replay_behind = oldest - replay_next;
  assign commit_last = commit_seq - 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest <= '0;
      commit_seq <= '0;
      issue_seq <= '0;
      replay_request <= 1'b0;
      replay_active <= 1'b0;
      replay_next <= '0;
    end else if (link_flush) begin
      oldest <= '0;
      commit_seq <= '0;
      issue_seq <= '0;
      replay_request <= 1'b0;
      replay_active <= 1'b0;
      replay_next <= '0;
    end else begin
      if (nack_accept || ack_accept) begin
        oldest <= new_oldest;
      end
      if (commit) begin
        commit_seq <= commit_seq + 8'd1;
      end
      if (kill) begin
        issue_seq <= commit_seq;
      end else if (start_new) begin
        issue_seq <= issue_seq + 8'd1;
      end
      if ((nack_accept && !nack_covered) || timeout_hit) begin
        replay_request <= 1'b1;
      end else if (replay_request && (kill || commit_seq == oldest)) begin
        replay_request <= 1'b0;
      end
      if (start_replay) begin
        replay_active <= start_seq != commit_last;
      end else if (replay_done) begin
        replay_active <= 1'b0;
      end
      if (start_replay) begin
        replay_next <= start_seq + 8'd1;
      end else if (replay_behind != 8'd0 && replay_behind <= 8'd8) begin
        replay_next <= oldest;
      end
    end
  end

  // A second nack of the frame that the replay under way started at, before that replay's first word
  // is in the output queue, asks for nothing new. Starting again would throw away the replay's
  // progress and break the retry latency.
  assign nack_covered = replay_unsent && new_oldest == replay_from;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_unsent <= 1'b0;
      replay_from <= '0;
    end else if (link_flush) begin
      replay_unsent <= 1'b0;
    end else if (start_replay && replay_request) begin
      replay_unsent <= 1'b1;
      replay_from <= start_seq;
    end else if (push && stage_d.first && stage_d.replay) begin
      replay_unsent <= 1'b0;
    end
  end

  // eight frames issued and unacknowledged. an ack of the same cycle shows one cycle later, which
  // only delays the next frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_full <= 1'b0;
    end else if (link_flush) begin
      window_full <= 1'b0;
    end else if (kill) begin
      window_full <= unacked >= 8'd8;
    end else if (start_new) begin
      window_full <= issued >= 8'd7;
    end else begin
      window_full <= issued >= 8'd8;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      table_vc[stage_d.seq[2:0]] <= stage_d.vc;
      table_words[stage_d.seq[2:0]] <= stage_d.words;
    end
  end

  // the timeout holds until the replay's last frame has left the pipeline for the output queue
  assign replay_sending = replay_active
                       || (frame_busy && frame_replay)
                       || (stage_a.valid && stage_a.replay)
                       || (stage_m.valid && stage_m.replay)
                       || (stage_d.valid && stage_d.replay);

  // replay on timeout when no ack advances. TIMEOUT 0 wraps to 65,536 cycles, so that the link
  // recovers from a lost nack in every setting.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout_timer <= '0;
      timeout_hit <= 1'b0;
    end else begin
      timeout_hit <= 1'b0;
      if (link_flush || !running || commit_seq == oldest || nack_accept || ack_accept || kill || timeout_hit || replay_request || replay_sending) begin
        timeout_timer <= '0;
      end else if (timeout_timer >= timeout_cycles - 16'd1) begin
        timeout_timer <= '0;
        timeout_hit <= 1'b1;
      end else begin
        timeout_timer <= timeout_timer + 16'd1;
      end
    end
  end

  // posted frames, credit and reservation counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      posted <= '0;
      credit <= '1;
      window_timer <= '0;
      last_sender <= 3'd7;
      for (int v = 0; v < 8; v++) begin
        last_count[v] <= '0;
        sent_count[v] <= '0;
      end
    end else if (link_flush) begin
      posted <= '0;
      credit <= '1;
      window_timer <= '0;
      last_sender <= 3'd7;
      for (int v = 0; v < 8; v++) begin
        last_count[v] <= '0;
        sent_count[v] <= '0;
      end
    end else begin
      window_timer <= window_timer + 10'd1;
      if (start_new) begin
        last_sender <= start_vc;
      end
      for (int v = 0; v < 8; v++) begin
        logic hit0;
        logic hit1;
        hit0 = running && is_fct[0] && fct_rx_vc[0] == 3'(v);
        hit1 = running && is_fct[1] && fct_rx_vc[1] == 3'(v);
        if (tx_post[v]) begin
          posted[v] <= 1'b1;
        end else if (commit && !stage_d.request && stage_d.vc == 3'(v)) begin
          posted[v] <= 1'b0;
        end
        if (hit1 && fct_rx_count[1] != (hit0 ? fct_rx_count[0] : last_count[v])) begin
          credit[v] <= 1'b1;
        end else if (hit0 && fct_rx_count[0] != last_count[v]) begin
          credit[v] <= 1'b1;
        end else if (commit && stage_d.vc == 3'(v)) begin
          credit[v] <= 1'b0;
        end
        if (hit1) begin
          last_count[v] <= fct_rx_count[1];
        end else if (hit0) begin
          last_count[v] <= fct_rx_count[0];
        end
        if (window_timer == 10'h3FF) begin
          sent_count[v] <= '0;
        end else if (commit && stage_d.vc == 3'(v) && sent_count[v] != 8'hFF) begin
          sent_count[v] <= sent_count[v] + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < 8; v++) begin
      if (tx_post[v]) begin
        post_words[v] <= tx_post_words[7 * v +: 7];
      end
    end
  end

  // entries of the posted frame already copied to the retry buffer. the count stays put while
  // the frame is aborted, and the resend reads those entries back from the retry buffer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int v = 0; v < 8; v++) begin
        safe[v] <= 6'd32;
      end
    end else if (link_flush) begin
      for (int v = 0; v < 8; v++) begin
        safe[v] <= 6'd32;
      end
    end else begin
      for (int v = 0; v < 8; v++) begin
        if (tx_post[v]) begin
          safe[v] <= 6'd0;
        end else if (rtb_write && !stage_d.request && stage_d.vc == 3'(v)) begin
          safe[v] <= stage_d.last ? 6'd32 : {1'b0, stage_d.entry} + 6'd1;
        end
      end
    end
  end

  always_comb begin
    for (int v = 0; v < 8; v++) begin
      tx_slot_safe[6 * v +: 6] = safe[v];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      under_reserve <= '0;
    end else begin
      for (int v = 0; v < 8; v++) begin
        under_reserve[v] <= sent_count[v] < qos_reserve[8 * v +: 8];
      end
    end
  end

  // new frames in flight and frames cut off by a replay, with their source
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= '0;
      flight_request <= '0;
      abort_valid <= '0;
      abort_request <= '0;
      for (int i = 0; i < 2; i++) begin
        flight_vc[i] <= '0;
        abort_vc[i] <= '0;
      end
    end else if (link_flush) begin
      flight_valid <= '0;
      abort_valid <= '0;
    end else if (kill) begin
      flight_valid <= '0;
      if (flight_valid[1]) begin
        abort_valid <= 2'b11;
        abort_vc[0] <= flight_vc[0];
        abort_vc[1] <= flight_vc[1];
        abort_request <= flight_request;
      end else if (flight_valid[0]) begin
        abort_valid <= {abort_valid[0], 1'b1};
        abort_vc[0] <= flight_vc[0];
        abort_vc[1] <= abort_vc[0];
        abort_request <= {abort_request[0], flight_request[0]};
      end
    end else begin
      if (commit && start_new) begin
        flight_valid <= 2'b01 | (flight_valid[1] ? 2'b10 : 2'b00);
        flight_vc[0] <= flight_valid[1] ? flight_vc[1] : start_vc;
        flight_vc[1] <= start_vc;
        flight_request[0] <= flight_valid[1] ? flight_request[1] : chosen_request;
        flight_request[1] <= chosen_request;
      end else if (commit) begin
        flight_valid <= {1'b0, flight_valid[1]};
        flight_vc[0] <= flight_vc[1];
        flight_request[0] <= flight_request[1];
      end else if (start_new) begin
        if (flight_valid[0]) begin
          flight_valid[1] <= 1'b1;
          flight_vc[1] <= start_vc;
          flight_request[1] <= chosen_request;
        end else begin
          flight_valid[0] <= 1'b1;
          flight_vc[0] <= start_vc;
          flight_request[0] <= chosen_request;
        end
      end
      if (start_new && abort_valid[0] && abort_vc[0] == start_vc && abort_request[0] == chosen_request) begin
        abort_valid <= {1'b0, abort_valid[1]};
        abort_vc[0] <= abort_vc[1];
        abort_request[0] <= abort_request[1];
      end
    end
  end

  // turns between the request register and the slot of one vc, and the register's release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_turn <= '1;
      request_taken <= 1'b0;
    end else if (link_flush) begin
      request_turn <= '1;
      request_taken <= 1'b0;
    end else begin
      if (start_new) begin
        request_turn[start_vc] <= !chosen_request;
      end
      request_taken <= commit && stage_d.request;
    end
  end

  // event pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= '0;
      events[EV_NACK_SENT] <= taken[0];
      events[EV_NACK_RECV] <= running && |is_nack;
      events[EV_TIMEOUT] <= timeout_hit;
      events[EV_ROLE] <= role_error;
    end
  end

endmodule

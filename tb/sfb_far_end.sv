module sfb_far_end (
  input  logic        clk,
  input  logic [63:0] ltx_data,
  input  logic [7:0]  ltx_flag,
  input  logic        ltx_valid,
  output logic        ltx_ready,
  output logic [63:0] lrx_data,
  output logic [7:0]  lrx_flag,
  output logic        lrx_valid
);

  timeunit 1ns;
  timeprecision 1ps;

  import sfb_pkg::*;
  import sfb_ref_model::*;
  import sfb_bench_pkg::*;

  // settings, written by the test sequence
  logic [7:0] mask_setting = 8'hF0;
  int  ack_delay = 4;
  bit  ack_hold = 0;
  int  drain_min = 1;
  int  drain_max = 6;
  bit  hold_replies = 0;
  logic [7:0] reply_hold = 8'h00;
  int  replies_let_through = 0;
  int  latency_min = 2;
  int  latency_max = 40;
  int  ready_percent = 100;
  int  gap_percent = 0;
  int  insert_percent = 0;
  bit  mute = 0;
  bit  tx_pause = 0;
  int  own_timeout = 3000;
  bit  timeouts_are_errors = 1;
  logic [7:0] fct_hold = 8'h00;
  bit  restart_request = 0;
  int  no_credit_vc = -1;
  int  wrong_kind_vc = -1;
  int  unknown_tag_vc = -1;
  logic [4:0] unknown_tag = 0;
  int  stray_frame_seq = -1;
  bit  flood = 0;
  bit  lone_sdf = 0;
  logic [31:0] sdf_flip = 32'h0001_0000;
  logic [31:0] side_words[$];
  bit  link_script = 0;
  bit  deaf = 0;
  int  link_delay = 0;
  logic [7:0] perform_hold = 8'h00;
  bit  ack_drop_until_replay = 0;
  bit  replay_breaks = 0;
  bit  blind_to_dut = 0;
  bit  ltx_hold = 0;
  bit  ltx_lose_frame = 0;
  int  nack_repeat_gap = 0;
  int  duplicate_step = 0;

  // cycles played on lrx in place of this end's own while link_script is set
  logic [63:0] script_data[$];
  logic [7:0]  script_flags[$];
  bit          script_valid[$];
  int          script_popped;
  longint      script_start;

  // link words and aborts seen on ltx
  int  dut_init_words = 0;
  int  dut_ready_words = 0;
  longint dut_last_init_cycle = -1;
  longint dut_last_ready_cycle = -1;
  longint dut_first_ready_cycle = -1;
  int  dut_ready_after_run = 0;
  int  dut_ready_answers = 0;
  longint both_run_cycle = -1;
  longint dut_ready_after_run_last = -1;
  int  dut_new_frames[8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int  dut_ready_zero_after_run = 0;
  longint dut_last_ready_sent = -1;
  int  ready_zero_into_run = 0;
  longint far_ready_entry = -1;
  longint dut_ready_entry = -1;
  int  new_aborts = 0;
  int  replay_aborts = 0;
  int  replay_aborts_unexplained = 0;
  bit  resume_pending = 0;
  logic [2:0] resume_vc;
  logic [7:0] resume_seq;
  int  resumed_frames = 0;

  // error injection, one armed word each way
  word_kind_t lrx_inject_kind = WORD_NONE;
  bit  lrx_inject_drop = 0;
  int  lrx_injected = 0;
  int  lrx_injected_cycles = 0;
  word_kind_t ltx_inject_kind = WORD_NONE;
  bit  ltx_inject_drop = 0;
  int  ltx_injected = 0;
  int  ltx_lost = 0;
  bit  losing_frame = 0;

  // a nack sent again with the same number, nack_repeat_gap cycles after the first
  longint     nack_repeat_due = -1;
  logic [7:0] nack_repeat_number;
  int         nacks_repeated = 0;

  // forced nacks: 1 inside a new frame, 2 inside a replay, 3 at any time, 4 naming the new frame going out
  int  force_nack_mode = 0;
  int  force_nack_words = 4;
  int  forced_nacks = 0;
  int  forced_in_frame = 0;
  int  forced_in_replay = 0;
  longint last_forced_cycle = 0;

  // measurement
  // ltx phases: 1 one way on alternating vcs, 2 both ways, 3 single-frame bursts with their
  // write responses, 4 long bursts
  int  ltx_phase = 0;
  bit  measure_rx = 0;
  longint cycle = 0;
  int  retry_worst = -1;
  int  retry_count = 0;
  longint ltx_window_cycles[5] = '{0, 0, 0, 0, 0};
  longint ltx_window_frames[5] = '{0, 0, 0, 0, 0};
  longint ltx_window_repeats[5] = '{0, 0, 0, 0, 0};
  longint rx_window_cycles = 0;
  longint rx_window_frames = 0;
  longint rx_window_repeats = 0;
  int  timeout_delay_worst = 0;
  int  timeout_delay_best = 1 << 30;

  // a nack aimed at the dut's next expiry, taken nack_aim cycles after the expiry's cycle
  bit  nack_aim_armed = 0;
  int  nack_aim = 0;
  int  nack_aims = 0;

  // state the test sequence reads
  int  errors = 0;
  int  dut_nacks_seen = 0;
  int  nacks_delivered = 0;

  // expiries of the dut's replay timer, those whose replay reached ltx, and those cut before their sdf left
  int  timeouts = 0;
  int  timeout_replays = 0;
  int  timeout_unseen = 0;
  int  frames_received = 0;
  int  frames_sent = 0;
  int  requests_done = 0;
  int  requests_behind_reply = 0;
  int  restarts = 0;
  int  state_changes = 0;
  int  fct_seen[8];
  int  stray_frames_sent = 0;
  int  flood_words = 0;
  int  lone_sdfs_sent = 0;
  int  broken_replays = 0;
  int  link_words_checked = 0;
  int  link_spacing_worst = 0;
  int  nack_latency_worst = 0;
  int  nack_latency_count = 0;
  int  ack_latency_worst = 0;
  int  ack_latency_count = 0;
  int  acks_overdue = 0;
  int  acks_overdue_in_frame = 0;
  int  overdue_latency_last = 0;
  int  answer_latency_worst = 0;
  int  answer_latency_count = 0;
  int  answers_in_frame = 0;

  // a frame whose sdf was corrupted, followed until the dut acknowledges it
  bit  watch_armed = 0;
  bit  watch_valid = 0;
  logic [7:0] watch_seq;
  int  watch_sends = 0;

  bit            trace = 0;
  link_receiver  far_rx;
  link_receiver  dut_rx;
  byte_memory    far_memory;
  exclusive_monitor far_monitor;
  bench_channels channel;

  // this end's transmitter
  logic [7:0]    active_mask;
  logic [7:0]    tx_seq;
  bit            credit[8];
  logic [3:0]    dut_fct_count[8];
  outgoing_frame unacked[$];
  outgoing_frame queued[8][$];
  longint        last_ack_progress;
  int            replay_next;
  bit            replaying;

  // frame on the wire
  logic [31:0]   emit_words[$];
  logic [3:0]    emit_flags[$];
  int            emit_index;
  bit            emitting;
  bit            emit_new;
  int            break_step;
  outgoing_frame emit_frame;

  // control words waiting
  bit            nack_pending;
  logic [7:0]    nack_pending_number;
  bit            nack_forced;
  bit            ack_pending;
  logic [7:0]    ack_pending_number;
  longint        ack_due;
  bit            fct_pending[8];
  logic [3:0]    far_fct_count[8];
  int            fct_rotation;
  int            pick_rotation;
  bit            ready_answer_pending;
  int            link_timer;
  int            periodic_timer;
  logic [1:0]    last_state;

  // receive slots of this end
  longint        drain_due[8];
  bit            draining[8];

  // what the dut has sent
  logic [7:0]    dut_next_seq;
  logic [7:0]    dut_ack_point;
  logic [7:0]    dut_mask;
  bit            dut_mask_known;
  outgoing_frame dut_frames[256];
  bit            dut_credit[8];
  logic [3:0]    delivered_fct_count[8];
  bit            tx_in_frame;
  bit            tx_frame_old;
  logic [31:0]   tx_sdf;
  logic [31:0]   tx_payload[$];
  bit            replay_expect_valid;
  logic [7:0]    replay_expect;
  bit            nack_since_replay;
  longint        last_nack_cycle;

  // last ack progress, replay start or replay end seen here
  longint        dut_progress_cycle;

  // nacks the dut owes, with the cycle each was queued and the ltx stalls up to then
  longint        nack_queued_cycle[$];
  longint        nack_queued_stalls[$];
  longint        ltx_stalls;

  // acks and a READY answer that the dut owes, each from the cycle that its cause reached lrx. An ack
  // entry takes the ltx stall count once it has waited ACK_WAIT_CYCLES, and stalls before that count
  // as waiting.
  localparam int ACK_WAIT_CYCLES = 64;
  typedef struct {
    logic [7:0] number;
    longint     queued;
    longint     stalls;
    bit         due;
  } owed_ack_t;
  owed_ack_t     acks_owed[$];
  bit            answer_owed;
  longint        answer_queued;
  longint        answer_stalls;

  // the word beside the dut's last EDF that stood in word 0, and the cycle in which this end took it
  logic [31:0]   edf_side_word;
  longint        edf_side_cycle = -1;

  // quiet time of the dut, from the cycle that it could have entered INIT
  localparam int QUIET_MARGIN = 3;
  localparam int INIT_LATENCY_MAX = 16;
  longint        init_stalls_base;
  longint        ltx_empty_stalls = 0;

  // a nack naming the next new frame, and whether the dut took it before that frame's edf
  localparam int COMMIT_RACE_CYCLES = 10;
  int            dut_timeout = 1024;
  bit            next_nack_valid;
  bit            next_nack_taken;
  longint        next_nack_cycle;
  longint        next_nack_stalls;
  int            next_nacks_taken = 0;

  // spacing of the dut's init and ready words
  longint        last_init_cycle;
  longint        last_ready_cycle;
  longint        last_link_stalls;
  bit            last_link_prompt;

  // retry latency
  bit            retry_waiting;
  bit            retry_in_window;
  logic [7:0]    retry_seq;
  longint        retry_nack_cycle;

  // frame rate runs
  longint        ltx_prev_sdf;
  bit            ltx_prev_largest;
  logic [2:0]    ltx_prev_vc;
  int            ltx_run_frames;
  longint        ltx_run_cycles;
  int            ltx_run_repeats;
  int            ltx_run_phase;
  longint        lrx_prev_sdf;
  bit            lrx_prev_largest;
  logic [2:0]    lrx_prev_vc;
  int            lrx_run_frames;
  longint        lrx_run_cycles;
  int            lrx_run_repeats;

  // requests of this end for the dut's axi4 master
  typedef struct {
    logic [1:0] kind;
    logic [4:0] tag;
    int         beats;
    int         frames;
    int         burst_index;
  } awaiting_t;
  awaiting_t     awaiting[8][$];
  axi_burst      burst_table[int];
  int            burst_serial;
  bit            write_tag_busy[8];
  bit            read_tag_busy[32];

  // write tags of the dut whose response has not left this end
  bit            dut_write_tag_open[32];

  // write bursts performed here, for their response
  logic [1:0]    burst_response[8];

  // request frames committed on a held vc, performed once the hold is lifted
  link_frame     held_requests[$];

  // words on their way when the link has a delay
  logic [63:0]   ltx_line_data[$];
  logic [7:0]    ltx_line_flag[$];
  longint        ltx_line_due[$];
  int            ltx_line_restarts[$];
  logic [63:0]   lrx_line_data[$];
  logic [7:0]    lrx_line_flag[$];
  logic          lrx_line_valid[$];
  longint        lrx_line_due[$];
  int            lrx_line_link[$];

  // restart watch: each lrx cycle carries the number of the far link it was sent on. When the dut
  // restarts, links below the far end's current one are old at once. The current link is old only if
  // the far end restarts on the dut's next INIT, so its words are held apart until the far end hears it.
  bit            restart_watch = 0;
  logic [1:0]    watch_phase;
  logic [7:0]    watch_mask;
  int            watch_floor;
  int            watch_candidate;
  bit            watch_pending;
  longint        watch_restart_cycle = -1;
  longint        watch_port_stalls;
  int            watch_restarts = 0;
  int            watch_failures = 0;
  longint        watch_ready_cycle;
  longint        watch_run_cycle;

  // start words (INIT or READY with answer 0) and READY words of either answer delivered since the dut's restart
  int            fresh_start;
  int            fresh_ready;
  int            pending_start;
  int            pending_ready;
  bit            ready_entry_pending;
  bit            run_entry_pending;

  // words of the candidate link delivered after the restart
  int            pending_words;
  int            pending_start_words;
  int            pending_frames;
  int            pending_word_last;
  int            pending_start_last;
  int            pending_late;
  string         pending_late_text;

  // old words delivered after the dut's last restart, and over the run
  int            old_words;
  int            old_start_words;
  int            old_frames;
  int            old_word_last;
  int            old_start_last;
  int            old_start_last_all = -1;
  string         old_start_text;
  string         pending_start_text;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("BENCH FAIL far end cycle %0d: %s", cycle, text);
  endfunction

  function automatic int random_between(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom_range(high - low));
  endfunction

  // link start

  function automatic void restart_link(string reason);
    restarts++;
    channel.epoch++;
    channel.mark_optional();
    channel.restart_window = 1;
    channel.restart_pending = 0;
    if (restarts > 1) $display("far end cycle %0d: restart (%s)", cycle, reason);
    active_mask = mask_setting;
    far_rx.role = active_mask;
    far_rx.restart();
    far_rx.restarted = 0;
    tx_seq = 0;
    for (int vc = 0; vc < 8; vc++) begin
      credit[vc] = 1;
      dut_fct_count[vc] = 0;
      fct_pending[vc] = 0;
      far_fct_count[vc] = 0;
      draining[vc] = 0;
      queued[vc] = {};
      awaiting[vc] = {};
      burst_response[vc] = RESP_OKAY;
    end
    foreach (write_tag_busy[tag]) write_tag_busy[tag] = 0;
    foreach (read_tag_busy[tag]) read_tag_busy[tag] = 0;
    foreach (dut_write_tag_open[tag]) dut_write_tag_open[tag] = 0;
    foreach (burst_table[index]) begin
      if (burst_table[index].write) channel.near_image.finish_burst(burst_table[index], 0, 1);
      burst_table[index].done = 1;
      burst_table[index].outcome = RESP_SLVERR;
    end
    burst_table.delete();
    held_requests = {};
    far_monitor.clear();
    unacked = {};
    replaying = 0;
    emitting = 0;
    nack_pending = 0;
    nack_forced = 0;
    ack_pending = 0;
    ready_answer_pending = 0;
    link_timer = 15;
    dut_next_seq = 0;
    dut_ack_point = 0;
    // the dut's frame on the wire goes on until the dut restarts too, but belongs to the link before
    tx_frame_old = tx_in_frame;
    replay_expect_valid = 0;
    nack_since_replay = 0;
    last_nack_cycle = -1000;
    next_nack_valid = 0;
    next_nack_taken = 0;
    resume_pending = 0;
    retry_waiting = 0;
    last_ack_progress = cycle;
    note_progress();
    last_init_cycle = -1;
    last_ready_cycle = -1;
    nack_queued_cycle = {};
    nack_queued_stalls = {};
    dut_rx.nack_numbers = {};
    acks_owed = {};
    answer_owed = 0;
    if (restarts > 1) channel.flush_cycle = cycle;
  endfunction

  function automatic bit far_idle();
    if (channel.far_bursts.size() != 0) return 0;
    for (int vc = 0; vc < 8; vc++) if (awaiting[vc].size() != 0 || queued[vc].size() != 0) return 0;
    return unacked.size() == 0 && !emitting;
  endfunction

  // this end's requests, cut into frames once tags are free
  function automatic void issue_far_bursts();
    axi_burst burst;
    request_frame frames[$];
    outgoing_frame frame;
    int free_tags[$];
    int write_tag;
    if (channel.far_bursts.size() == 0 || far_rx.state != STATE_RUN || (channel.restart_window && !blind_to_dut)) return;
    burst = channel.far_bursts[0];
    split_burst(burst, frames);
    free_tags = {};
    if (burst.write) begin
      write_tag = -1;
      for (int tag = 0; tag < 8; tag++) if (!write_tag_busy[tag] && write_tag < 0) write_tag = tag;
      if (write_tag < 0) return;
      write_tag_busy[write_tag] = 1;
      foreach (frames[index]) frames[index].tag = 5'(write_tag);
    end else begin
      for (int tag = 0; tag < 32; tag++) if (!read_tag_busy[tag]) free_tags.push_back(tag);
      if (free_tags.size() < frames.size()) return;
      foreach (frames[index]) begin
        frames[index].tag = 5'(free_tags[index]);
        read_tag_busy[free_tags[index]] = 1;
      end
    end
    void'(channel.far_bursts.pop_front());
    burst_serial++;
    burst_table[burst_serial] = burst;
    if (burst.write) channel.near_image.hold_burst(burst);
    foreach (frames[index]) begin
      frame = new();
      frame.vc = burst.vc;
      frames[index].payload(frame.payload);
      frame.ready_cycle = cycle;
      frame.kind_error = 0;
      frame.burst_serial = burst_serial;
      frame.largest = frame.payload.size() == 63;
      queued[burst.vc].push_back(frame);
    end
  endfunction

  // a request fully sent: the memory model and the reply list learn of it
  function automatic void request_sent(outgoing_frame sent);
    request_frame frame;
    awaiting_t entry;
    string problem;
    frame = new();
    problem = frame.parse(sent.vc, sent.payload);
    frame.epoch = channel.epoch;
    frame.burst_serial = sent.burst_serial;
    frame.optional = 0;
    if (awaiting[sent.vc].size() != 0) requests_behind_reply++;
    if (frame.kind == KIND_WRITE) channel.memory_writes[sent.vc].push_back(frame);
    else channel.memory_reads[sent.vc].push_back(frame);
    if (frame.kind == KIND_READ || frame.last) begin
      entry.kind = frame.kind;
      entry.tag = frame.tag;
      entry.beats = frame.beats;
      entry.frames = (frame.kind == KIND_WRITE) ? burst_table[sent.burst_serial].pieces() : 1;
      entry.burst_index = sent.burst_serial;
      awaiting[sent.vc].push_back(entry);
    end
  endfunction

  // replies from the dut's master, against what the memory model served
  function automatic void check_reply(link_frame frame);
    awaiting_t entry;
    logic [31:0] head;
    served_read served;
    served_write written;
    logic [1:0] response;
    logic [63:0] beat_data;
    int vc;
    vc = frame.vc;
    head = frame.payload[0];
    if (awaiting[vc].size() == 0) begin
      fail($sformatf("reply %08h on vc %0d with no request waiting", head, vc));
      return;
    end
    entry = awaiting[vc].pop_front();
    if (head[6:2] != entry.tag)
      fail($sformatf("reply on vc %0d carries tag %0d, expected %0d", vc, head[6:2], entry.tag));
    if (entry.kind == KIND_READ) begin
      read_tag_busy[entry.tag] = 0;
      if (head != read_reply_header(entry.tag, entry.beats))
        fail($sformatf("read reply header %08h, expected %08h", head, read_reply_header(entry.tag, entry.beats)));
      if (frame.payload.size() != 2 + 2 * entry.beats) begin
        fail($sformatf("read reply of %0d words for %0d beats", frame.payload.size(), entry.beats));
        return;
      end
      served = null;
      while (channel.served_reads[vc].size() != 0 && (served == null || served.epoch != channel.epoch))
        served = channel.served_reads[vc].pop_front();
      if (served == null || served.epoch != channel.epoch) begin
        fail($sformatf("read reply on vc %0d but the memory served no read there", vc));
        return;
      end
      if (served.data.size() != entry.beats)
        fail($sformatf("memory served %0d beats on vc %0d for a piece of %0d", served.data.size(), vc, entry.beats));
      for (int beat = 0; beat < entry.beats && beat < served.data.size(); beat++) begin
        beat_data = {frame.payload[3 + 2 * beat], frame.payload[2 + 2 * beat]};
        if (frame.payload[1][2 * beat +: 2] != served.response[beat])
          fail($sformatf("read reply vc %0d beat %0d rresp %0d, the memory gave %0d", vc, beat, frame.payload[1][2 * beat +: 2], served.response[beat]));
        if (beat_data != served.data[beat])
          fail($sformatf("read reply vc %0d beat %0d data %016h, the memory gave %016h", vc, beat, beat_data, served.data[beat]));
      end
      if (burst_table.exists(entry.burst_index)) begin
        for (int beat = 0; beat < entry.beats; beat++) begin
          burst_table[entry.burst_index].outcome_data.push_back({frame.payload[3 + 2 * beat], frame.payload[2 + 2 * beat]});
          burst_table[entry.burst_index].outcome = first_error(burst_table[entry.burst_index].outcome, frame.payload[1][2 * beat +: 2]);
        end
        burst_table[entry.burst_index].beats_done += entry.beats;
        if (burst_table[entry.burst_index].beats_done >= burst_table[entry.burst_index].beats) burst_table[entry.burst_index].done = 1;
      end
      if (entry.beats < 16 && (frame.payload[1] >> (2 * entry.beats)) != 0)
        fail($sformatf("read reply response word %08h has bits past beat %0d", frame.payload[1], entry.beats));
    end else begin
      write_tag_busy[entry.tag] = 0;
      response = RESP_OKAY;
      for (int count = 0; count < entry.frames; count++) begin
        written = null;
        while (channel.served_writes[vc].size() != 0 && (written == null || written.epoch != channel.epoch))
          written = channel.served_writes[vc].pop_front();
        if (written == null || written.epoch != channel.epoch) begin
          fail($sformatf("write response on vc %0d before the memory answered frame %0d of the burst", vc, count));
          break;
        end
        response = first_error(response, written.response);
      end
      if (head != write_response_header(entry.tag, response))
        fail($sformatf("write response header %08h, expected %08h", head, write_response_header(entry.tag, response)));
      burst_table[entry.burst_index].done = 1;
      burst_table[entry.burst_index].outcome = head[13:12];
      channel.near_image.finish_burst(burst_table[entry.burst_index], !exclusive_failed(burst_table[entry.burst_index], head[13:12]), 0);
      burst_table.delete(entry.burst_index);
      if (frame.payload.size() != 2 || frame.payload[1] != 0)
        fail($sformatf("write response of %0d words, word 1 %08h", frame.payload.size(), frame.payload[1]));
    end
    requests_done++;
  endfunction

  function automatic bit exclusive_failed(axi_burst burst, logic [1:0] response);
    return burst.lock && exclusive_region(burst.address) && response == RESP_OKAY;
  endfunction

  // request frames from the dut's slave, done here against the far memory
  function automatic void perform_request(link_frame frame);
    request_frame request;
    request_frame expected;
    string problem;
    outgoing_frame reply;
    logic [31:0] address;
    logic [1:0]  response;
    logic [1:0]  beat_response;
    logic [63:0] beat_data;
    bit exclusive;
    bit exclusive_pass;
    int vc;
    vc = frame.vc;
    request = new();
    problem = request.parse(frame.vc, frame.payload);
    if (problem != "") begin
      fail($sformatf("request frame on vc %0d: %s", vc, problem));
      return;
    end

    // the slave's expected cut
    expected = null;
    if (request.kind == KIND_WRITE) begin
      while (channel.expect_writes[vc].size() != 0) begin
        expected = channel.expect_writes[vc].pop_front();
        if (!expected.optional || expected.differs(request) == "") break;
        channel.purged[vc].push_back(expected);
        expected = null;
      end
    end else begin
      while (channel.expect_reads[vc].size() != 0) begin
        expected = channel.expect_reads[vc].pop_front();
        if (!expected.optional || expected.differs(request) == "") break;
        channel.purged[vc].push_back(expected);
        expected = null;
      end
    end
    // a frame of a burst from before the last restart leaves the expected one in place
    if (expected != null && expected.differs(request) != "") begin
      foreach (channel.purged[vc][index]) begin
        if (channel.purged[vc][index].differs(request) == "") begin
          if (request.kind == KIND_WRITE) channel.expect_writes[vc].push_front(expected);
          else channel.expect_reads[vc].push_front(expected);
          expected = null;
          break;
        end
      end
    end
    if (expected == null) begin
      foreach (channel.purged[vc][index])
        if (expected == null && channel.purged[vc][index].differs(request) == "") expected = channel.purged[vc][index];
      if (expected != null)
        fail($sformatf("%s frame on vc %0d of burst #%0d, which the slave accepted before the last restart began, sent on the new link",
                       request.kind == KIND_WRITE ? "write" : "read", vc, expected.burst_serial));
      else if (!channel.restart_window)
        fail($sformatf("unexpected %s frame on vc %0d address %08h", request.kind == KIND_WRITE ? "write" : "read", vc, request.address));
      expected = null;
    end else begin
      problem = expected.differs(request);
      if (problem != "")
        fail($sformatf("%s frame on vc %0d of burst #%0d: %s", request.kind == KIND_WRITE ? "write" : "read", vc, expected.burst_serial, problem));
      else if (expected.owner != null) expected.owner.sent = 1;
    end

    // perform it
    reply = new();
    reply.vc = 3'(vc);
    reply.kind_error = 0;
    reply.burst_serial = -1;
    reply.largest = 0;
    // the far master issues each request with the id from its header, and the monitor keeps ids apart
    exclusive = request.lock && exclusive_region(request.address);
    if (request.kind == KIND_WRITE) begin
      response = RESP_OKAY;
      exclusive_pass = !exclusive || far_monitor.holds(request.id, request.address);
      for (int beat = 0; beat < request.beats; beat++) begin
        address = request.beat_address(beat);
        beat_response = region_response(address);
        response = first_error(response, beat_response);
        if (!exclusive_pass) continue;
        far_memory.write_beat(address, request.data[beat], request.strobe[beat]);
        if (request.strobe[beat] != 0) far_monitor.written(request.id, address, exclusive);
      end
      if (exclusive && response == RESP_OKAY) response = exclusive_pass ? RESP_EXOKAY : RESP_OKAY;
      burst_response[vc] = first_error(burst_response[vc], response);
      if (request.last) begin
        if (dut_write_tag_open[request.tag])
          fail($sformatf("write request on vc %0d with tag %0d, while an earlier write of that tag awaits its response", vc, request.tag));
        dut_write_tag_open[request.tag] = 1;
        reply.payload.push_back(write_response_header(request.tag, burst_response[vc]));
        reply.payload.push_back(32'h0);
        burst_response[vc] = RESP_OKAY;
      end
    end else begin
      if (exclusive) far_monitor.reserve(request.id, request.address);
      reply.payload.push_back(read_reply_header(request.tag, request.beats));
      reply.payload.push_back(32'h0);
      for (int beat = 0; beat < request.beats; beat++) begin
        address = request.beat_address(beat);
        beat_response = read_response(address, request.lock);
        beat_data = far_memory.read_beat(address);
        reply.payload[1][2 * beat +: 2] = beat_response;
        reply.payload.push_back(beat_data[31:0]);
        reply.payload.push_back(beat_data[63:32]);
      end
    end
    if (reply.payload.size() != 0) begin
      reply.ready_cycle = cycle + random_between(latency_min, latency_max);
      if (queued[vc].size() != 0 && queued[vc][$].ready_cycle > reply.ready_cycle) reply.ready_cycle = queued[vc][$].ready_cycle;
      queued[vc].push_back(reply);
    end
  endfunction

  function automatic void take_frame(link_frame frame);
    frames_received++;
    if (trace) $display("far end cycle %0d: frame seq %0d vc %0d header %08h %08h", cycle, frame.seq, frame.vc, frame.payload[0], frame.payload[1]);
    draining[frame.vc] = 1;
    drain_due[frame.vc] = cycle + random_between(drain_min, drain_max);
    if (active_mask[frame.vc]) check_reply(frame);
    else if (perform_hold[frame.vc] || holds_vc(frame.vc)) held_requests.push_back(frame);
    else perform_request(frame);
  endfunction

  function automatic bit holds_vc(logic [2:0] vc);
    foreach (held_requests[index]) if (held_requests[index].vc == vc) return 1;
    return 0;
  endfunction

  // held requests of a released vc go in the order they arrived
  function automatic void release_requests();
    link_frame kept[$];
    link_frame frame;
    if (held_requests.size() == 0) return;
    kept = {};
    while (held_requests.size() != 0) begin
      frame = held_requests.pop_front();
      if (perform_hold[frame.vc]) kept.push_back(frame);
      else perform_request(frame);
    end
    held_requests = kept;
  endfunction

  function automatic void note_progress();
    dut_progress_cycle = cycle;
  endfunction

  // the dut's credit as after reset, at each of its own entries to INIT. with a link delay the far end
  // restarts apart from the dut, and FCTs of the old link still reach the dut, which drops them until it runs.
  function automatic void dut_credit_restart();
    for (int vc = 0; vc < 8; vc++) begin
      dut_credit[vc] = 1;
      delivered_fct_count[vc] = 0;
    end
  endfunction

  // the dut's unacknowledged frames are those it has sent in full
  function automatic bit dut_window_holds(logic [7:0] number);
    return 8'(number - dut_ack_point) < 8'(dut_next_seq - dut_ack_point);
  endfunction

  // the words as the dut receives them
  function automatic void delivered(logic [63:0] data, logic [7:0] flags, logic valid);
    logic [31:0] word;
    logic [1:0] state_before;
    int nacks_before;
    if (!valid) return;
    for (int slot = 0; slot < 2; slot++) begin
      word = data[32 * slot +: 32];
      if (flags[4 * slot +: 4] != FLAGS_CONTROL || !control_word_good(word)) continue;
      case (word[7:0])
        CHAR_ACK: begin
          if (8'(word[15:8] - dut_ack_point) < 8'(dut_next_seq - dut_ack_point)) begin
            dut_ack_point = word[15:8] + 8'd1;
            note_progress();
          end
        end
        CHAR_NACK: begin
          nacks_delivered++;
          // a nack repeating the number whose replay has not reached ltx yet leaves the latency counted from the first
          if (!(retry_waiting && retry_in_window && retry_seq == word[15:8] && dut_window_holds(word[15:8])))
            retry_nack_cycle = cycle;
          retry_waiting = 1;
          retry_in_window = dut_window_holds(word[15:8]);
          retry_seq = word[15:8];
          if (dut_window_holds(word[15:8])) begin
            nack_since_replay = 1;
            last_nack_cycle = cycle;
            dut_ack_point = word[15:8];
          end else if (word[15:8] == dut_next_seq) begin
            // a nack naming the next new frame acknowledges every frame; if that frame is going out,
            // its edf may already be committed inside the dut, and then the nack is one in the window
            dut_ack_point = word[15:8];
            note_progress();
            next_nack_valid = 1;
            next_nack_taken = !(tx_in_frame && tx_sdf[23:16] == dut_next_seq);
            next_nack_cycle = cycle;
            next_nack_stalls = ltx_stalls;
            if (trace) $display("far end cycle %0d: NACK %0d names the next new frame, in frame %0d", cycle, word[15:8], tx_in_frame);
          end
        end
        CHAR_FCT: begin
          if (dut_rx.state == STATE_RUN) begin
            if (word[15:12] != delivered_fct_count[word[10:8]]) dut_credit[word[10:8]] = 1;
            delivered_fct_count[word[10:8]] = word[15:12];
          end
        end
        default: ;
      endcase
    end
    for (int slot = 0; slot < 2; slot++) begin
      word = data[32 * slot +: 32];
      if (flags[4 * slot +: 4] == FLAGS_CONTROL && word[7:0] == CHAR_READY && !word[16] && dut_rx.state == STATE_RUN)
        ready_zero_into_run++;
    end
    nacks_before = dut_rx.nack_numbers.size();
    state_before = dut_rx.state;
    dut_rx.ack_queued = 0;
    dut_rx.ready_answer = 0;
    dut_rx.take_cycle(data, flags);
    owe_controls(data, flags, state_before);
    if (dut_rx.state == STATE_READY && state_before != STATE_READY) dut_ready_entry = cycle;
    if (dut_rx.restarted) begin
      dut_rx.begin_quiet(LINK_QUIET_CYCLES - QUIET_MARGIN, 2 * QUIET_MARGIN);
      dut_credit_restart();
    end
    dut_rx.restarted = 0;
    for (int index = nacks_before; index < dut_rx.nack_numbers.size(); index++) begin
      nack_queued_cycle.push_back(cycle);
      nack_queued_stalls.push_back(ltx_stalls);
    end
  endfunction

  // The dut's replay timer, followed from the link pins one cycle late. Step k covers cycle k, whose
  // pushes into the output queue stand at ltx in cycle k + 1 as long as ltx has not stalled since
  // the queue was last seen empty, and whose control words reached lrx in cycle k - 2.
  localparam int TIMER_TAKE_DELAY = 3;
  localparam int TIMER_SDF_DELAY = 3;

  // the output queue holds five cycles, so a stall can keep a word in it four cycles longer
  localparam int TIMER_QUEUE_SLACK = 4;

  typedef struct {
    longint      taken;
    logic [63:0] data;
    logic [7:0]  flags;
  } timer_delivery_t;

  // a start marked either may be left out: a nack repeating its number came before or as its sdf was
  // pushed, and the dut may go on with that replay or start it again from the repeat
  typedef struct {
    longint     pushed;
    logic [7:0] seq;
    bit         timeout;
    bit         either;
  } timer_start_t;

  timer_delivery_t timer_deliveries[$];
  timer_start_t    timer_starts[$];
  logic [7:0]  timer_commit = 0;
  logic [7:0]  timer_oldest = 0;
  logic [15:0] timer_count = 0;
  bit          timer_hit = 0;
  bit          timer_request = 0;
  bit          timer_request_timeout = 0;
  bit          timer_request_repeat = 0;
  logic [7:0]  timer_last_seq = 0;
  longint      timer_last_pushed = -1;
  bit          timer_last_seen = 0;
  bit          timer_sending = 0;
  longint      timer_flush = -1;
  longint      timer_last_hit = -1;
  int          timer_slack = 0;
  int          timer_lead = 0;
  bit          timer_frame_open = 0;
  logic [7:0]  timer_frame_seq;
  bit          timer_in_reset = 0;
  bit          timer_write_open = 0;
  int          timer_value_before = 1024;
  bit          timer_restart_open = 0;
  bit          timer_old_words = 0;
  longint      nack_aim_from;

  // the 16-bit counter fires at TIMEOUT - 1 modulo 2^16, so TIMEOUT 0 stands for 65,536 cycles
  function automatic int timeout_span(int value);
    return (value == 0) ? 65536 : value;
  endfunction

  function automatic void timer_doubt(string text);
    fail($sformatf("timeout count undecided: %s", text));
  endfunction

  function automatic void timer_clear();
    foreach (timer_starts[index]) if (timer_starts[index].timeout) timeout_unseen++;
    if (timer_request && timer_request_timeout) timeout_unseen++;
    if (timer_hit) timeout_unseen++;
    timer_hit = 0;
    timer_starts = {};
    timer_commit = 0;
    timer_oldest = 0;
    timer_count = 0;
    timer_request = 0;
    timer_request_timeout = 0;
    timer_request_repeat = 0;
    timer_last_pushed = -1;
    timer_sending = 0;
    timer_frame_open = 0;
    timer_flush = -1;
  endfunction

  // a register write under way leaves either value in force until it is acknowledged
  function automatic void timer_write_begin();
    timer_value_before = dut_timeout;
    timer_write_open = 1;
  endfunction

  function automatic void timer_write_end();
    timer_write_open = 0;
  endfunction

  // a core reset clears the timer and the counters at once
  function automatic void timer_reset(bit asserted);
    timer_in_reset = asserted;
    if (!asserted) return;
    timer_clear();
    timer_deliveries = {};
  endfunction

  function automatic void timer_deliver(logic [63:0] data, logic [7:0] flags, logic valid);
    timer_delivery_t delivery;
    bit wanted;
    if (!valid || timer_in_reset) return;
    wanted = 0;
    for (int slot = 0; slot < 2; slot++)
      if (flags[4 * slot +: 4] == FLAGS_CONTROL && data[32 * slot +: 8] inside {CHAR_ACK, CHAR_NACK, CHAR_INIT}) wanted = 1;
    if (!wanted) return;
    delivery.taken = cycle + TIMER_TAKE_DELAY;
    delivery.data = data;
    delivery.flags = flags;
    timer_deliveries.push_back(delivery);
  endfunction

  // the cycle of the next expiry if nothing holds the timer before it
  function automatic longint timer_next_hit();
    if (timer_deliveries.size() != 0) return -1;
    if (timer_commit == timer_oldest || timer_request || timer_sending || timer_hit) return -1;
    return cycle + 1 + ((int'(timer_count) < timeout_span(dut_timeout) - 1) ? timeout_span(dut_timeout) - 1 - int'(timer_count) : 0);
  endfunction

  function automatic void timer_step(longint step, bit moved, logic [63:0] data, logic [7:0] flags);
    timer_delivery_t delivery;
    timer_start_t start;
    logic [31:0] word;
    logic [7:0]  number [2];
    logic [7:0]  unacked;
    logic [7:0]  new_oldest;
    bit          good [2];
    bit          nack_in [2];
    bit          nack_end [2];
    bit          ack_in [2];
    bit          any_nack;
    bit          nack_accept;
    bit          ack_accept;
    bit          init_taken;
    bit          sdf_pushed;
    logic [7:0]  sdf_seq;
    bit          frame_end;
    logic [7:0]  end_seq;
    bit          link_word;
    bit          commit;
    bit          replay_end;
    bit          kill;
    bit          flush;
    bit          held;
    bit          fire;
    bit          fire_before;
    bit          seen;
    timer_start_t kept[$];

    // control words taken in this cycle
    unacked = timer_commit - timer_oldest;
    nack_accept = 0;
    ack_accept = 0;
    any_nack = 0;
    init_taken = 0;
    new_oldest = timer_oldest;
    while (timer_deliveries.size() != 0 && timer_deliveries[0].taken < step) void'(timer_deliveries.pop_front());
    if (timer_deliveries.size() != 0 && timer_deliveries[0].taken == step) begin
      delivery = timer_deliveries.pop_front();
      for (int slot = 0; slot < 2; slot++) begin
        word = delivery.data[32 * slot +: 32];
        good[slot] = delivery.flags[4 * slot +: 4] == FLAGS_CONTROL && control_word_good(word);
        number[slot] = word[15:8];
        nack_in[slot] = good[slot] && word[7:0] == CHAR_NACK && 8'(number[slot] - timer_oldest) < unacked;
        nack_end[slot] = good[slot] && word[7:0] == CHAR_NACK && unacked != 0 && 8'(number[slot] - timer_oldest) == unacked;
        ack_in[slot] = good[slot] && word[7:0] == CHAR_ACK && 8'(number[slot] - timer_oldest) < unacked;
        if (good[slot] && word[7:0] == CHAR_NACK) any_nack = 1;
        if (good[slot] && word[7:0] == CHAR_INIT) init_taken = 1;
      end
      // the later word wins, and a nack wins over an ack
      nack_accept = nack_in[0] || nack_in[1];
      ack_accept = !nack_accept && (ack_in[0] || ack_in[1] || nack_end[0] || nack_end[1]);
      if (nack_accept) new_oldest = nack_in[1] ? number[1] : number[0];
      else if (ack_in[1] || nack_end[1]) new_oldest = ack_in[1] ? number[1] + 8'd1 : number[1];
      else if (ack_in[0] || nack_end[0]) new_oldest = ack_in[0] ? number[0] + 8'd1 : number[0];
    end

    // words pushed in this cycle
    sdf_pushed = 0;
    frame_end = 0;
    link_word = 0;
    sdf_seq = 0;
    end_seq = 0;
    if (moved) begin
      for (int slot = 0; slot < 2; slot++) begin
        word = data[32 * slot +: 32];
        if (flags[4 * slot +: 4] != FLAGS_CONTROL) continue;
        if (word[7:0] == CHAR_INIT || (word[7:0] == CHAR_READY && !word[16])) begin
          link_word = 1;
        end else if (timer_old_words) begin
          continue;
        end else if (word[7:0] == CHAR_SDF && slot == 0) begin
          sdf_pushed = 1;
          sdf_seq = word[23:16];
          timer_frame_open = 1;
          timer_frame_seq = word[23:16];
        end else if (word[7:0] == CHAR_EDF && timer_frame_open) begin
          frame_end = 1;
          end_seq = timer_frame_seq;
          timer_frame_open = 0;
        end
      end
    end
    commit = frame_end && end_seq == timer_commit;
    replay_end = frame_end && end_seq + 8'd1 == timer_commit;

    // a link word shows that the dut has left RUN
    if (link_word) begin
      if ((timer_commit != timer_oldest || timer_request || timer_starts.size() != 0) && !timer_restart_open)
        timer_doubt($sformatf("the DUT restarted at cycle %0d with frames unacknowledged and no restart foreseen", step));
      timer_restart_open = 0;
      timer_old_words = 0;
      timer_clear();
      unacked = 0;
      return;
    end

    kill = timer_request && timer_commit != timer_oldest;
    flush = timer_flush == step;
    if (timer_slack != 0 && (kill || any_nack || (timer_starts.size() != 0 && timer_starts[0].pushed == step)))
      timer_doubt($sformatf("a replay or nack at cycle %0d, with ltx stalled since its queue was last empty", step));
    if (kill && !timer_request_repeat && moved && (commit || sdf_pushed))
      fail($sformatf("ltx carries a word that the DUT pushed at cycle %0d, in which the timer model has it start a replay", step));
    if (sdf_pushed && sdf_seq != timer_commit && !timer_sending && !timer_restart_open
        && !(timer_starts.size() != 0 && timer_starts[0].pushed == step))
      fail($sformatf("replay from seq %0d at cycle %0d, where no NACK or timeout starts one", sdf_seq, step));

    // the timer's own step
    held = flush || timer_commit == timer_oldest || nack_accept || ack_accept || kill || timer_hit || timer_request || timer_sending;
    fire = !held && int'(timer_count) >= timeout_span(dut_timeout) - 1;
    if (timer_write_open) begin
      fire_before = !held && int'(timer_count) >= timeout_span(timer_value_before) - 1;
      if (fire != fire_before) timer_doubt($sformatf("TIMEOUT written while the timer stood at %0d", timer_count));
    end
    if (!held && !fire && timer_lead != 0 && int'(timer_count) + timer_lead >= timeout_span(dut_timeout) - 1)
      timer_doubt($sformatf("the timer at %0d may be up to %0d cycles ahead after stalls on ltx", timer_count, timer_lead));
    if (timer_restart_open && fire) timer_doubt("an expiry while a restart is under way");
    if (held || fire) timer_count = 0;
    else timer_count = timer_count + 16'd1;

    // a hold that only the empty window or the replay kept may have ended while its word waited in the queue
    if (held) timer_lead = (flush || nack_accept || ack_accept || kill || timer_hit || timer_request) ? 0 : timer_slack;

    // replay starts, cut by the next start before their sdf is pushed; a start that a repeated nack
    // would cut stays as one that may be left out
    if (kill) begin
      kept = {};
      foreach (timer_starts[index]) begin
        if (timer_request_repeat && timer_starts[index].seq == timer_oldest && timer_starts[index].pushed >= step) begin
          timer_starts[index].either = 1;
          kept.push_back(timer_starts[index]);
        end else if (timer_starts[index].timeout) timeout_unseen++;
      end
      timer_starts = kept;
      start.pushed = step + TIMER_SDF_DELAY;
      start.seq = timer_oldest;
      start.timeout = timer_request_timeout;

      // a repeat of a start whose sdf was pushed as the nack arrived may be left out in turn
      start.either = timer_request_repeat && timer_last_seen && timer_last_seq == timer_oldest;
      timer_starts.push_back(start);
      timer_request_timeout = 0;
      timer_last_seq = start.seq;
      timer_last_pushed = start.pushed;
      timer_last_seen = 0;
    end
    while (timer_starts.size() != 0 && timer_starts[0].pushed == step) begin
      start = timer_starts.pop_front();
      seen = moved && sdf_pushed && sdf_seq == start.seq;
      if (seen && start.seq == timer_last_seq) timer_last_seen = 1;
      if (start.either && !seen) begin
        if (start.timeout) timeout_unseen++;
        continue;
      end
      if (start.either) begin
        kept = {};
        foreach (timer_starts[index]) if (timer_starts[index].seq != start.seq) kept.push_back(timer_starts[index]);
        timer_starts = kept;
      end
      if (!timer_restart_open && !seen)
        fail($sformatf("replay from seq %0d due at ltx in cycle %0d, where ltx holds %s",
                       start.seq, step + 1, moved ? word_text(data[31:0], flags[3:0]) : "no words"));
      else if (start.timeout) begin
        timeout_replays++;
        if (int'(cycle - dut_progress_cycle) > timeout_delay_worst) timeout_delay_worst = int'(cycle - dut_progress_cycle);
        if (int'(cycle - dut_progress_cycle) < timeout_delay_best) timeout_delay_best = int'(cycle - dut_progress_cycle);
      end
    end

    // registers for the next cycle
    if (nack_accept || timer_hit) begin
      timer_request_repeat = nack_accept && !timer_hit && (!timer_request || kill || timer_request_repeat)
                          && timer_last_pushed >= step && timer_last_seq == new_oldest;
      timer_request = 1;
      if (timer_hit) timer_request_timeout = 1;
    end else if (timer_request && (kill || timer_commit == timer_oldest)) begin
      if (timer_request_timeout) timeout_unseen++;
      timer_request = 0;
      timer_request_timeout = 0;
      timer_request_repeat = 0;
    end
    if (kill) timer_sending = 1;
    else if (commit || replay_end) timer_sending = 0;
    timer_hit = fire;
    if (fire) begin
      timeouts++;
      timer_last_hit = step + 1;
    end
    if (nack_accept || ack_accept) timer_oldest = new_oldest;
    if (commit) timer_commit = timer_commit + 8'd1;
    // words that waited at ltx through the flush belong to the link before, up to the dut's first INIT
    if (flush) begin
      timer_clear();
      timer_old_words = 1;
    end
    if (init_taken) timer_flush = step + 1;
  endfunction

  // stalls on ltx: a word may then have waited in the queue, until the queue is seen empty
  function automatic void timer_port(logic valid, logic ready);
    if (!valid) timer_slack = 0;
    else if (!ready && timer_slack < TIMER_QUEUE_SLACK) timer_slack++;
  endfunction

  // an armed nack reaches lrx so that the dut takes it nack_aim cycles after its next expiry
  function automatic void aim_nack();
    longint target;
    if (!nack_aim_armed || nack_pending) return;
    if (nack_aim >= TIMER_TAKE_DELAY) target = (timer_last_hit >= nack_aim_from) ? timer_last_hit : -1;
    else target = timer_next_hit();
    if (target < 0 || target + nack_aim - TIMER_TAKE_DELAY != cycle) return;
    nack_pending = 1;
    nack_pending_number = timer_oldest;
    nack_forced = 0;
    nack_aim_armed = 0;
    nack_aims++;
  endfunction

  function automatic void arm_nack(int offset);
    nack_aim = offset;
    nack_aim_from = cycle;
    nack_aim_armed = 1;
  endfunction

  // every cycle the dut sends must be well formed
  function automatic void check_sent_word(logic [31:0] word, logic [3:0] flags, int slot);
    if (flags != FLAGS_DATA && flags != FLAGS_CONTROL) fail($sformatf("ltx word %0d has flags %04b", slot, flags));
    else if (flags == FLAGS_CONTROL && !known_character(word[7:0])) fail($sformatf("ltx word %0d has unknown character %08h", slot, word));
    else if (flags == FLAGS_CONTROL && !control_word_good(word)) fail($sformatf("ltx word %0d %s has a bad crc-8 or reserved bits", slot, word_text(word, flags)));
  endfunction

  // a window goes on while each frame follows a largest new write frame, and it counts the frames
  // that share the vc of the frame before
  function automatic void ltx_rate_step(logic [2:0] vc);
    if (ltx_phase != 0 && ltx_prev_largest && (ltx_run_frames == 0 || ltx_run_phase == ltx_phase)) begin
      ltx_run_frames++;
      ltx_run_cycles += cycle - ltx_prev_sdf;
      if (vc == ltx_prev_vc) ltx_run_repeats++;
      ltx_run_phase = ltx_phase;
    end else begin
      if (ltx_run_frames >= 20) begin
        ltx_window_cycles[ltx_run_phase] += ltx_run_cycles;
        ltx_window_frames[ltx_run_phase] += ltx_run_frames;
        ltx_window_repeats[ltx_run_phase] += ltx_run_repeats;
      end
      ltx_run_frames = 0;
      ltx_run_cycles = 0;
      ltx_run_repeats = 0;
    end
    ltx_prev_sdf = cycle;
    ltx_prev_largest = 0;
    ltx_prev_vc = vc;
  endfunction

  function automatic void lrx_rate_step(bit largest, logic [2:0] vc);
    if (measure_rx && lrx_prev_largest && largest) begin
      lrx_run_frames++;
      lrx_run_cycles += cycle - lrx_prev_sdf;
      if (vc == lrx_prev_vc) lrx_run_repeats++;
    end else begin
      if (lrx_run_frames >= 20) begin
        rx_window_cycles += lrx_run_cycles;
        rx_window_frames += lrx_run_frames;
        rx_window_repeats += lrx_run_repeats;
      end
      lrx_run_frames = 0;
      lrx_run_cycles = 0;
      lrx_run_repeats = 0;
    end
    lrx_prev_sdf = cycle;
    lrx_prev_largest = 0;
    lrx_prev_vc = vc;
  endfunction

  function automatic void close_windows();
    ltx_prev_largest = 0;
    ltx_rate_step(3'd0);
    lrx_rate_step(0, 3'd0);
  endfunction

  // write responses waiting on the vcs where this end is target
  function automatic int held_replies();
    int count;
    count = 0;
    for (int vc = 0; vc < 8; vc++) if (!active_mask[vc]) count += queued[vc].size();
    return count;
  endfunction

  // sequence, replay content, credit and window of the dut's frames
  function automatic void dut_frame_start(logic [31:0] word);
    logic [7:0] seq;
    logic [7:0] behind;
    seq = word[23:16];
    behind = dut_next_seq - seq;

    // an sdf inside a frame aborts it: a new frame must be the next new frame, a replayed one
    // only gives way to a nack, since the timeout is held while a replay runs
    if (tx_in_frame && !channel.restart_window) begin
      if (tx_sdf[23:16] == dut_next_seq) begin
        new_aborts++;
        resume_pending = 1;
        resume_vc = tx_sdf[10:8];
        resume_seq = tx_sdf[23:16];
      end else begin
        replay_aborts++;
        if (cycle - last_nack_cycle > 24) begin
          replay_aborts_unexplained++;
          fail($sformatf("replay of seq %0d aborted by SDF seq %0d with no NACK in the last 24 cycles", tx_sdf[23:16], seq));
        end
      end
    end
    if (seq == dut_next_seq && resume_pending) begin
      resume_pending = 0;
      resumed_frames++;
      if (!channel.restart_window && (word[10:8] != resume_vc || seq != resume_seq))
        fail($sformatf("first new frame after an abort is vc %0d seq %0d, the aborted frame was vc %0d seq %0d",
                       word[10:8], seq, resume_vc, resume_seq));
    end

    if (retry_waiting && retry_in_window && seq == retry_seq) begin
      retry_count++;
      if (int'(cycle - retry_nack_cycle - 2) > retry_worst) retry_worst = int'(cycle - retry_nack_cycle - 2);
      retry_waiting = 0;
    end
    if (seq == dut_next_seq) begin
      if (replay_expect_valid && !channel.restart_window && dut_window_holds(replay_expect))
        fail($sformatf("new frame seq %0d before the replay reached unacknowledged seq %0d", seq, replay_expect));
      replay_expect_valid = 0;
      if (dut_next_seq == dut_ack_point) note_progress();
    end else if (behind >= 1 && behind <= 8) begin
      if (!replay_expect_valid || replay_expect != seq) begin
        if (next_nack_valid && next_nack_taken && cycle - next_nack_cycle <= 24 && !nack_since_replay
            && cycle - dut_progress_cycle < timeout_span(dut_timeout) - 16 && !channel.restart_window)
          fail($sformatf("replay from seq %0d after a NACK that named the next new frame %0d", seq, dut_next_seq));
        // nacks in quick succession may restart a replay twice with no sdf between
        if (trace) $display("far end cycle %0d: replay from seq %0d, nack since %0d, last nack %0d, progress %0d", cycle, seq,
                            nack_since_replay, last_nack_cycle, dut_progress_cycle);
        nack_since_replay = 0;
        note_progress();
      end
      replay_expect_valid = 1;
      replay_expect = seq + 8'd1;
      if (replay_expect == dut_next_seq) replay_expect_valid = 0;
    end else if (!channel.restart_window) begin
      fail($sformatf("SDF with seq %0d, next new seq %0d, oldest unacknowledged %0d", seq, dut_next_seq, dut_ack_point));
    end
  endfunction

  function automatic bit same_payload(logic [31:0] first[$], logic [31:0] second[$]);
    if (first.size() != second.size()) return 0;
    foreach (first[index]) if (first[index] != second[index]) return 0;
    return 1;
  endfunction

  function automatic void dut_frame_end(logic [31:0] sdf, logic [31:0] payload[$]);
    logic [7:0] seq;
    logic [2:0] vc;
    outgoing_frame record;
    seq = sdf[23:16];
    vc = sdf[10:8];
    if (seq == dut_next_seq) begin
      if (!dut_credit[vc]) fail($sformatf("new frame seq %0d on vc %0d without credit", seq, vc));
      dut_credit[vc] = 0;
      if (8'(dut_next_seq - dut_ack_point) >= 8) fail($sformatf("ninth unacknowledged frame seq %0d sent", seq));
      record = new();
      record.vc = vc;
      record.seq = seq;
      record.payload = payload;
      dut_frames[seq] = record;
      dut_new_frames[vc]++;
      dut_next_seq = dut_next_seq + 8'd1;
      if (next_nack_valid && !next_nack_taken) begin
        if (cycle - next_nack_cycle - (ltx_stalls - next_nack_stalls) <= COMMIT_RACE_CYCLES) begin
          last_nack_cycle = next_nack_cycle;
          dut_ack_point = seq;
          next_nack_valid = 0;
        end else begin
          next_nack_taken = 1;
          next_nacks_taken++;
        end
      end
    end else if (8'(dut_next_seq - seq) <= 8 && dut_frames[seq] != null) begin
      if (dut_frames[seq].vc != vc || !same_payload(dut_frames[seq].payload, payload))
        fail($sformatf("replay of seq %0d differs from the frame first sent", seq));
      if (seq + 8'd1 == dut_next_seq) note_progress();
    end
  endfunction

  // a nack goes out between two cycles of a frame, so it never waits for the frame to end; the limit
  // covers the receive and transmit pipelines
  localparam int NACK_LATENCY_LIMIT = 12;

  function automatic void check_dut_nack(logic [7:0] number);
    int found;
    int latency;
    if (channel.restart_window) return;
    found = -1;
    foreach (dut_rx.nack_numbers[index]) if (found < 0 && dut_rx.nack_numbers[index] == number) found = index;
    if (found < 0) begin
      fail($sformatf("dut sent NACK %0d that its receive rules never queued", number));
      return;
    end
    latency = int'(cycle - nack_queued_cycle[found] - (ltx_stalls - nack_queued_stalls[found]));
    nack_latency_count++;
    if (latency > nack_latency_worst) nack_latency_worst = latency;
    if (latency > NACK_LATENCY_LIMIT)
      fail($sformatf("NACK %0d sent %0d cycles (ltx stalls aside) after the word that caused it reached lrx", number, latency));
    for (int count = 0; count <= found; count++) begin
      void'(dut_rx.nack_numbers.pop_front());
      void'(nack_queued_cycle.pop_front());
      void'(nack_queued_stalls.pop_front());
    end
  endfunction

  function automatic void check_dut_ack(logic [7:0] number);
    if (channel.restart_window || dut_rx.state != STATE_RUN) return;
    if (8'(dut_rx.expected - 8'd1 - number) >= 128)
      fail($sformatf("dut sent ACK %0d but has accepted frames only up to %0d", number, dut_rx.expected - 8'd1));
  endfunction

  // An ack that has waited 64 cycles, and a READY answer, take a whole cycle between two cycles of a
  // frame (specification, Pending control words). The limit over those 64 cycles is the nack's, which
  // covers the receive and transmit pipelines; ltx stalls after the 64 cycles are set aside.
  function automatic void owe_controls(logic [63:0] data, logic [7:0] flags, logic [1:0] state_before);
    logic [31:0] word;
    if (channel.restart_window || dut_rx.state != STATE_RUN) return;
    if (dut_rx.ack_queued) acks_owed.push_back('{dut_rx.ack_number, cycle, 0, 0});
    // the dut answers a READY with answer 0 whose mask is the complement of its own
    if (dut_rx.ready_answer && state_before == STATE_RUN && !answer_owed) begin
      for (int slot = 0; slot < 2; slot++) begin
        word = data[32 * slot +: 32];
        if (flags[4 * slot +: 4] == FLAGS_CONTROL && word[7:0] == CHAR_READY && !word[16] && word[15:8] == ~dut_rx.role) begin
          answer_owed = 1;
          answer_queued = cycle;
          answer_stalls = ltx_stalls;
        end
      end
    end
  endfunction

  // called each cycle with what left ltx at this edge
  function automatic void check_owed(bit moved, logic [63:0] data, logic [7:0] flags);
    logic [31:0] word;
    owed_ack_t kept[$];
    int latency;
    if (channel.restart_window || dut_rx.state != STATE_RUN) begin
      acks_owed = {};
      answer_owed = 0;
      return;
    end
    foreach (acks_owed[index]) begin
      if (!acks_owed[index].due && cycle >= acks_owed[index].queued + ACK_WAIT_CYCLES) begin
        acks_owed[index].due = 1;
        acks_owed[index].stalls = ltx_stalls;
      end
    end
    for (int slot = 0; moved && slot < 2; slot++) begin
      word = data[32 * slot +: 32];
      if (flags[4 * slot +: 4] != FLAGS_CONTROL) continue;
      // ACK n answers every ack owed up to n, NACK n every one before n
      if (word[7:0] == CHAR_ACK || word[7:0] == CHAR_NACK) begin
        kept = {};
        foreach (acks_owed[index]) begin
          if (8'(word[15:8] - (word[7:0] == CHAR_NACK ? 8'd1 : 8'd0) - acks_owed[index].number) < 128) begin
            latency = int'(cycle - acks_owed[index].queued);
            if (acks_owed[index].due) begin
              latency -= int'(ltx_stalls - acks_owed[index].stalls);
              acks_overdue++;
              overdue_latency_last = latency;
              if (tx_in_frame && word[7:0] == CHAR_ACK) acks_overdue_in_frame++;
            end
            ack_latency_count++;
            if (latency > ack_latency_worst) ack_latency_worst = latency;
          end else begin
            kept.push_back(acks_owed[index]);
          end
        end
        acks_owed = kept;
      end
      if (word[7:0] == CHAR_READY && word[16] && answer_owed) begin
        latency = int'(cycle - answer_queued - (ltx_stalls - answer_stalls));
        answer_latency_count++;
        if (latency > answer_latency_worst) answer_latency_worst = latency;
        if (tx_in_frame) answers_in_frame++;
        answer_owed = 0;
      end
    end
    kept = {};
    foreach (acks_owed[index]) begin
      latency = int'(cycle - acks_owed[index].queued);
      if (acks_owed[index].due) latency -= int'(ltx_stalls - acks_owed[index].stalls);
      if (acks_owed[index].due && latency > ACK_WAIT_CYCLES + NACK_LATENCY_LIMIT)
        fail($sformatf("ACK %0d owed for a frame that reached lrx at cycle %0d not sent %0d cycles later (ltx stalls after the first %0d aside)",
                       acks_owed[index].number, acks_owed[index].queued, latency, ACK_WAIT_CYCLES));
      else kept.push_back(acks_owed[index]);
    end
    acks_owed = kept;
    if (answer_owed && int'(cycle - answer_queued - (ltx_stalls - answer_stalls)) > NACK_LATENCY_LIMIT) begin
      fail($sformatf("READY answer owed for a READY with answer 0 that reached lrx at cycle %0d not sent %0d cycles later (ltx stalls aside)",
                     answer_queued, int'(cycle - answer_queued - (ltx_stalls - answer_stalls))));
      answer_owed = 0;
    end
  endfunction

  // init and ready repeat every 16 cycles; a stall on ltx moves the next one, and words that waited
  // in the output queue through a stall leave it back to back
  function automatic void check_link_spacing(string name, longint previous);
    int spacing;
    if (previous < 0) return;
    spacing = int'(cycle - previous);
    link_words_checked++;
    if (spacing > link_spacing_worst) link_spacing_worst = spacing;
    if (ltx_stalls == last_link_stalls && last_link_prompt && ltx_stalls == ltx_empty_stalls && spacing != 16)
      fail($sformatf("%s words %0d cycles apart, expected 16", name, spacing));
  endfunction

  // words sent before a core reset are still on the link for one link delay
  longint        forget_due = -1;

  function automatic void forget_link_words();
    forget_due = cycle + link_delay;
  endfunction

  function automatic void check_sent_cycle(logic [63:0] data, logic [7:0] flags);
    logic [31:0] word [2];
    logic [3:0]  word_flags [2];
    bit data_word [2];
    bit control [2];
    bit is_sdf [2];
    bit is_edf [2];
    for (int slot = 0; slot < 2; slot++) begin
      word[slot] = data[32 * slot +: 32];
      word_flags[slot] = flags[4 * slot +: 4];
      check_sent_word(word[slot], word_flags[slot], slot);
      data_word[slot] = word_flags[slot] == FLAGS_DATA;
      is_sdf[slot] = word_flags[slot] == FLAGS_CONTROL && word[slot][7:0] == CHAR_SDF;
      is_edf[slot] = word_flags[slot] == FLAGS_CONTROL && word[slot][7:0] == CHAR_EDF;
      control[slot] = word_flags[slot] == FLAGS_CONTROL && !is_sdf[slot] && !is_edf[slot];
    end
    if (is_sdf[1]) fail("SDF in word 1");
    if (is_sdf[0] && !data_word[1]) fail("SDF without a payload word beside it");
    if (tx_in_frame && !is_sdf[0]
        && !((data_word[0] && data_word[1]) || (data_word[0] && is_edf[1]) || (is_edf[0] && control[1]) || (control[0] && control[1])))
      fail($sformatf("cycle inside a frame holds %s and %s", word_text(word[0], word_flags[0]), word_text(word[1], word_flags[1])));
    if (!tx_in_frame && !is_sdf[0] && !(control[0] && control[1]))
      fail($sformatf("cycle outside a frame holds %s and %s", word_text(word[0], word_flags[0]), word_text(word[1], word_flags[1])));

    for (int slot = 0; slot < 2; slot++) begin
      if (is_sdf[slot]) begin
        ltx_rate_step(word[slot][10:8]);
        dut_frame_start(word[slot]);
        tx_in_frame = 1;
        tx_frame_old = 0;
        tx_sdf = word[slot];
        tx_payload = {};
      end else if (data_word[slot] && tx_in_frame) begin
        tx_payload.push_back(word[slot]);
        if (tx_payload.size() > FRAME_MAX_WORDS) begin
          fail("frame longer than 64 payload words");
          tx_in_frame = 0;
        end
      end else if (is_edf[slot]) begin
        if (slot == 0) begin
          edf_side_word = word[1];
          edf_side_cycle = cycle;
        end
        if (!tx_in_frame) fail("EDF outside a frame");
        else begin
          tx_in_frame = 0;
          if (tx_payload.size() < 2) fail($sformatf("frame of %0d payload words", tx_payload.size()));
          else if (frame_crc(tx_sdf, tx_payload) != word[slot][31:16])
            fail($sformatf("frame seq %0d has crc %04h, computed %04h", tx_sdf[23:16], word[slot][31:16], frame_crc(tx_sdf, tx_payload)));
          else if (!tx_frame_old) begin
            ltx_prev_largest = tx_payload.size() == 63 && tx_payload[0][1:0] == KIND_WRITE && tx_sdf[23:16] == dut_next_seq;
            dut_frame_end(tx_sdf, tx_payload);
          end
          tx_frame_old = 0;
        end
      end else if (control[slot]) begin
        case (word[slot][7:0])
          CHAR_NACK: begin
            dut_nacks_seen++;
            check_dut_nack(word[slot][15:8]);
          end
          CHAR_ACK: check_dut_ack(word[slot][15:8]);
          CHAR_FCT: fct_seen[word[slot][10:8]]++;
          CHAR_INIT, CHAR_READY: begin
            dut_mask = word[slot][15:8];
            dut_mask_known = 1;
            dut_rx.role = dut_mask;
            if (word[slot][7:0] == CHAR_INIT) begin
              dut_init_words++;
              dut_last_init_cycle = cycle;
            end else if (!word[slot][16]) begin
              dut_ready_words++;
              dut_last_ready_cycle = cycle;
              if (dut_first_ready_cycle < 0) dut_first_ready_cycle = cycle;
            end
            // the dut has left RUN, so a frame it had started is abandoned
            if (word[slot][7:0] == CHAR_INIT || !word[slot][16]) begin
              tx_in_frame = 0;
              tx_frame_old = 0;
            end
            if (word[slot][7:0] == CHAR_INIT) begin
              check_link_spacing("INIT", last_init_cycle);
              last_init_cycle = cycle;
              last_ready_cycle = -1;
            end else if (!word[slot][16]) begin
              check_link_spacing("READY", last_ready_cycle);
              last_ready_cycle = cycle;
              last_init_cycle = -1;
            end
            last_link_stalls = ltx_stalls;
            last_link_prompt = ltx_stalls == ltx_empty_stalls;
          end
          default: ;
        endcase
      end
    end
  endfunction

  // this end's transmitter

  function automatic void ack_received(logic [7:0] number);
    int count;
    if (unacked.size() == 0) return;
    count = int'(8'(number - unacked[0].seq)) + 1;
    if (count > unacked.size()) return;
    for (int index = 0; index < count; index++) begin
      if (watch_valid && unacked[index].seq == watch_seq) begin
        if (watch_sends < 2)
          fail($sformatf("ACK %0d covers seq %0d, whose only sending had an SDF with reserved bits set", number, watch_seq));
        watch_valid = 0;
      end
    end
    for (int index = 0; index < count; index++) void'(unacked.pop_front());
    replay_next -= count;
    if (replay_next < 0) replay_next = 0;
    if (replay_next >= unacked.size()) replaying = 0;
    last_ack_progress = cycle;
  endfunction

  function automatic void start_replay();
    ack_drop_until_replay = 0;
    if (emitting && emit_new) credit[emit_frame.vc] = 1;
    emitting = 0;
    replaying = unacked.size() != 0;
    replay_next = 0;
    last_ack_progress = cycle;
  endfunction

  function automatic void nack_received(logic [7:0] number);
    int count;
    if (unacked.size() == 0) return;
    count = int'(8'(number - unacked[0].seq));
    if (count > unacked.size()) return;
    if (count > 0) ack_received(number - 8'd1);
    if (count == unacked.size()) return;
    start_replay();
  endfunction

  function automatic void take_controls();
    logic [31:0] word;
    while (far_rx.controls.size() != 0) begin
      word = far_rx.controls.pop_front();
      if (far_rx.state != STATE_RUN) continue;
      case (word[7:0])
        CHAR_ACK: ack_received(word[15:8]);
        CHAR_NACK: nack_received(word[15:8]);
        CHAR_FCT: begin
          if (word[15:12] != dut_fct_count[word[10:8]]) begin
            credit[word[10:8]] = 1;
            dut_rx.slot_full[word[10:8]] = 0;
          end
          dut_fct_count[word[10:8]] = word[15:12];
        end
        default: ;
      endcase
    end
  endfunction

  // control words in order nack, ack, fct
  function automatic bit next_control(output logic [31:0] word, output word_kind_t kind);
    int vc;
    if (nack_pending) begin
      nack_pending = 0;
      word = nack_word(nack_pending_number);
      kind = WORD_NACK;
      if (nack_repeat_gap > 0) begin
        nack_repeat_due = cycle + nack_repeat_gap;
        nack_repeat_number = nack_pending_number;
        nack_repeat_gap = 0;
      end
      if (nack_forced) begin
        nack_forced = 0;
        forced_nacks++;
      end
      return 1;
    end
    if (ack_pending && !ack_hold && cycle >= ack_due) begin
      ack_pending = 0;
      word = ack_word(ack_pending_number);
      kind = WORD_ACK;
      return 1;
    end
    for (int step = 0; step < 8; step++) begin
      vc = (fct_rotation + step) % 8;
      if (fct_pending[vc] && !fct_hold[vc]) begin
        fct_pending[vc] = 0;
        fct_rotation = vc + 1;
        word = fct_word(3'(vc), far_fct_count[vc]);
        kind = WORD_FCT;
        return 1;
      end
    end
    if (ready_answer_pending && !dut_rx.doubtful()) begin
      ready_answer_pending = 0;
      word = ready_word(active_mask, 1'b1);
      kind = WORD_READY;
      return 1;
    end
    word = idle_word();
    kind = WORD_IDLE;
    return 0;
  endfunction

  function automatic bit controls_waiting();
    if (nack_pending || (ready_answer_pending && !dut_rx.doubtful())) return 1;
    if (ack_pending && !ack_hold && cycle >= ack_due) return 1;
    for (int vc = 0; vc < 8; vc++) if (fct_pending[vc] && !fct_hold[vc]) return 1;
    return 0;
  endfunction

  function automatic logic [31:0] inject_control(logic [31:0] word, word_kind_t kind);
    if (lrx_inject_kind != kind || kind == WORD_NONE) return word;
    lrx_inject_kind = WORD_NONE;
    lrx_injected++;
    $display("far end cycle %0d: %s %s on lrx", cycle, lrx_inject_drop ? "drop" : "corrupt", word_text(word, FLAGS_CONTROL));
    if (lrx_inject_drop) return idle_word();
    return word ^ 32'h0100_0000;
  endfunction

  function automatic void build_frame(outgoing_frame frame);
    logic [31:0] sdf;
    int position;
    sdf = sdf_word(frame.vc, frame.seq);
    emit_words = {};
    emit_flags = {};
    emit_words.push_back(sdf);
    emit_flags.push_back(FLAGS_CONTROL);
    foreach (frame.payload[index]) begin
      emit_words.push_back(frame.payload[index]);
      emit_flags.push_back(FLAGS_DATA);
    end
    emit_words.push_back(edf_word(frame_crc(sdf, frame.payload)));
    emit_flags.push_back(FLAGS_CONTROL);
    emit_index = 0;
    emitting = 1;
    break_step = 0;
    emit_frame = frame;
    if (lrx_inject_kind == WORD_DATA || lrx_inject_kind == WORD_SDF || lrx_inject_kind == WORD_EDF) begin
      position = (lrx_inject_kind == WORD_SDF) ? 0 : (lrx_inject_kind == WORD_EDF) ? emit_words.size() - 1
               : random_between(1, emit_words.size() - 2);
      $display("far end cycle %0d: %s word %0d (%s) of frame seq %0d vc %0d on lrx", cycle, lrx_inject_drop ? "drop" : "corrupt",
               position, lrx_inject_kind.name(), frame.seq, frame.vc);
      if (lrx_inject_drop) begin
        emit_words.delete(position);
        emit_flags.delete(position);
      end else if (lrx_inject_kind == WORD_DATA) emit_words[position] = emit_words[position] ^ 32'h0000_0100;
      else if (lrx_inject_kind == WORD_SDF) emit_words[position] = emit_words[position] ^ sdf_flip;
      else emit_words[position] = emit_words[position] ^ 32'h0001_0000;
      // the edf follows the corrupted sdf, so only the reserved bits can keep the frame out
      if (lrx_inject_kind == WORD_SDF && !lrx_inject_drop && watch_armed) begin
        emit_words[emit_words.size() - 1] = edf_word(frame_crc(emit_words[0], frame.payload));
        watch_armed = 0;
        watch_valid = 1;
        watch_seq = frame.seq;
        watch_sends = 0;
      end
      lrx_injected_cycles = (emit_words.size() + 1) / 2;
      lrx_inject_kind = WORD_NONE;
      lrx_injected++;
    end
    if (watch_valid && frame.seq == watch_seq) watch_sends++;
  endfunction

  function automatic int pick_new_frame();
    int vc;
    if (unacked.size() >= 8 || tx_pause || (dut_rx.state != STATE_RUN && !blind_to_dut)) return -1;
    for (int step = 0; step < 8; step++) begin
      vc = (pick_rotation + step) % 8;
      if (queued[vc].size() == 0 || queued[vc][0].ready_cycle > cycle) continue;
      if ((hold_replies || reply_hold[vc]) && !active_mask[vc] && replies_let_through == 0) continue;
      if (credit[vc] || no_credit_vc == vc) begin
        pick_rotation = vc + 1;
        return vc;
      end
    end
    return -1;
  endfunction

  function automatic void start_new_frame(int vc);
    outgoing_frame frame;
    frame = queued[vc][0];
    frame.seq = tx_seq;
    emit_new = 1;
    if (no_credit_vc == vc && !credit[vc]) begin
      $display("far end cycle %0d: frame seq %0d on vc %0d without credit", cycle, tx_seq, vc);
      no_credit_vc = -1;
    end
    credit[vc] = 0;
    build_frame(frame);
  endfunction

  function automatic void start_replay_frame();
    emit_new = 0;
    build_frame(unacked[replay_next]);
    replay_next++;
    if (replay_next >= unacked.size()) replaying = 0;
  endfunction

  function automatic void frame_finished();
    outgoing_frame frame;
    if (!emit_new) return;
    frame = queued[emit_frame.vc].pop_front();
    unacked.push_back(frame);
    if (unacked.size() == 1) last_ack_progress = cycle;
    tx_seq = tx_seq + 8'd1;
    frames_sent++;
    if (frame.burst_serial > 0) request_sent(frame);
    if (!active_mask[frame.vc]) reply_sent(frame);
  endfunction

  // a held reply let through, and the dut's write tag free again
  function automatic void reply_sent(outgoing_frame frame);
    if ((hold_replies || reply_hold[frame.vc]) && replies_let_through > 0) replies_let_through--;
    if (frame.payload[0][1:0] == KIND_WRITE_RESP) dut_write_tag_open[frame.payload[0][6:2]] = 0;
  endfunction

  // a two-word read request that the dut must drop outside RUN
  function automatic void stray_frame(bit second, output logic [63:0] data, output logic [7:0] flags);
    logic [31:0] sdf;
    logic [31:0] payload[$];
    sdf = sdf_word(3'd4, 8'(stray_frame_seq));
    payload = {request_header(KIND_READ, 5'd3, 1, 3'd3, BURST_INCR, 1'b0, 4'd0, 3'd0, 4'd0, 1'b1, 4'd4), 32'h0000_2000};
    if (!second) begin
      data = {payload[0], sdf};
      flags = {FLAGS_DATA, FLAGS_CONTROL};
    end else begin
      data = {edf_word(frame_crc(sdf, payload)), payload[1]};
      flags = {FLAGS_CONTROL, FLAGS_DATA};
      stray_frames_sent++;
    end
  endfunction

  // a two-word read request repeating the number before tx_seq, which the dut drops as a duplicate
  function automatic void duplicate_frame(bit second, output logic [63:0] data, output logic [7:0] flags);
    logic [31:0] sdf;
    logic [31:0] payload[$];
    sdf = sdf_word(3'd4, tx_seq - 8'd1);
    payload = {request_header(KIND_READ, 5'd3, 1, 3'd3, BURST_INCR, 1'b0, 4'd0, 3'd0, 4'd0, 1'b1, 4'd4), 32'h0000_2000};
    if (!second) begin
      data = {payload[0], sdf};
      flags = {FLAGS_DATA, FLAGS_CONTROL};
    end else begin
      data = {edf_word(frame_crc(sdf, payload)), payload[1]};
      flags = {FLAGS_CONTROL, FLAGS_DATA};
    end
  endfunction

  // the next cycle on lrx
  function automatic void next_cycle(output logic [63:0] data, output logic [7:0] flags, output logic valid);
    logic [31:0] word0;
    logic [31:0] word1;
    word_kind_t kind0;
    word_kind_t kind1;
    logic [3:0] flags0;
    logic [3:0] flags1;
    int vc;
    bit have;
    data = 0;
    flags = 0;
    valid = 0;
    if (link_script) begin
      if (script_data.size() != 0) begin
        if (script_popped == 0) script_start = cycle;
        script_popped++;
        data = script_data.pop_front();
        flags = script_flags.pop_front();
        valid = script_valid.pop_front();
      end
      return;
    end
    if (mute) return;

    // link start, with a stray frame between init words if asked
    if (far_rx.state != STATE_RUN) begin
      emitting = 0;
      link_timer++;
      if (stray_frame_seq >= 0 && far_rx.state == STATE_INIT && (link_timer == 6 || link_timer == 7)) begin
        stray_frame(link_timer == 7, data, flags);
        valid = 1;
        return;
      end
      if (link_timer < 16 || dut_rx.doubtful()) return;
      link_timer = 0;
      if (far_rx.state == STATE_INIT) word0 = inject_control(init_word(active_mask), WORD_INIT);
      else word0 = inject_control(ready_word(active_mask, 1'b0), WORD_READY);
      data = {idle_word(), word0};
      flags = {FLAGS_CONTROL, FLAGS_CONTROL};
      valid = 1;
      return;
    end

    // a replayed frame broken after its first cycle by a cycle without words and a control cycle
    if (emitting && !emit_new && replay_breaks && emit_index == 2 && break_step < 2) begin
      break_step++;
      if (break_step == 1) return;
      have = next_control(word0, kind0);
      have = next_control(word1, kind1);
      data = {inject_control(word1, kind1), inject_control(word0, kind0)};
      flags = {FLAGS_CONTROL, FLAGS_CONTROL};
      valid = 1;
      broken_replays++;
      return;
    end

    // a nack or a random control cycle between two cycles of a frame
    if (emitting && emit_index > 0 && emit_index < emit_words.size() - 1
        && (nack_pending || $urandom_range(99) < insert_percent)) begin
      have = next_control(word0, kind0);
      have = next_control(word1, kind1);
      data = {inject_control(word1, kind1), inject_control(word0, kind0)};
      flags = {FLAGS_CONTROL, FLAGS_CONTROL};
      valid = 1;
      return;
    end
    if (emitting && emit_index > 0 && $urandom_range(99) < gap_percent) return;

    // invalid words outside frames, control words beside them
    if (flood && !emitting) begin
      have = next_control(word1, kind1);
      data = {word1, 32'hF1F0_0D00 | 32'(flood_words[7:0])};
      flags = {FLAGS_CONTROL, 4'b0101};
      valid = 1;
      flood_words++;
      return;
    end

    // an sdf with a control word beside it instead of payload
    if (lone_sdf && !emitting) begin
      have = next_control(word1, kind1);
      data = {word1, sdf_word(3'd4, tx_seq)};
      flags = {FLAGS_CONTROL, FLAGS_CONTROL};
      valid = 1;
      lone_sdf = 0;
      lone_sdfs_sent++;
      return;
    end

    // a queued word in word 1 beside a control word
    if (side_words.size() != 0 && !emitting) begin
      have = next_control(word0, kind0);
      data = {side_words.pop_front(), word0};
      flags = {FLAGS_CONTROL, FLAGS_CONTROL};
      valid = 1;
      return;
    end

    // a duplicate frame between frames of this end
    if (duplicate_step != 0 && !emitting) begin
      duplicate_frame(duplicate_step == 2, data, flags);
      valid = 1;
      duplicate_step = duplicate_step == 1 ? 2 : 0;
      return;
    end

    if (!emitting && !nack_pending && !tx_pause) begin
      if (replaying && replay_next < unacked.size()) start_replay_frame();
      else begin
        replaying = 0;
        vc = pick_new_frame();
        if (vc >= 0) start_new_frame(vc);
      end
      if (emitting) lrx_rate_step(emit_new && emit_frame.largest, emit_frame.vc);
    end

    if (emitting) begin
      word0 = emit_words[emit_index];
      flags0 = emit_flags[emit_index];
      if (emit_index + 1 < emit_words.size()) begin
        word1 = emit_words[emit_index + 1];
        flags1 = emit_flags[emit_index + 1];
        emit_index += 2;
      end else begin
        have = next_control(word1, kind1);
        word1 = inject_control(word1, kind1);
        flags1 = FLAGS_CONTROL;
        emit_index += 1;
      end
      if (emit_index >= emit_words.size()) begin
        emitting = 0;
        if (emit_new && emit_frame.largest) lrx_prev_largest = 1;
        if (!emit_new && !replaying) last_ack_progress = cycle;
        frame_finished();
      end
      data = {word1, word0};
      flags = {flags1, flags0};
      valid = 1;
      return;
    end

    if (controls_waiting()) begin
      have = next_control(word0, kind0);
      have = next_control(word1, kind1);
      data = {inject_control(word1, kind1), inject_control(word0, kind0)};
      flags = {FLAGS_CONTROL, FLAGS_CONTROL};
      valid = 1;
    end
  endfunction

  // words from the dut, after injection, into this end's receiver
  function automatic void receive(logic [63:0] data, logic [7:0] flags);
    logic [31:0] word;
    logic [3:0]  word_flags;
    word_kind_t  kind;
    for (int slot = 0; slot < 2; slot++) begin
      word = data[32 * slot +: 32];
      word_flags = flags[4 * slot +: 4];
      if (word_flags == FLAGS_DATA) kind = WORD_DATA;
      else case (word[7:0])
        CHAR_SDF:   kind = WORD_SDF;
        CHAR_EDF:   kind = WORD_EDF;
        CHAR_ACK:   kind = WORD_ACK;
        CHAR_NACK:  kind = WORD_NACK;
        CHAR_FCT:   kind = WORD_FCT;
        CHAR_INIT:  kind = WORD_INIT;
        CHAR_READY: kind = WORD_READY;
        default:    kind = WORD_IDLE;
      endcase
      if (ack_drop_until_replay && kind == WORD_ACK) continue;

      // a lost frame: every word from its sdf to its edf goes, control words beside them stay
      if (ltx_lose_frame && kind == WORD_SDF && word[23:16] == far_rx.expected && !losing_frame) begin
        $display("far end cycle %0d: lose frame seq %0d vc %0d on ltx", cycle, word[23:16], word[10:8]);
        ltx_lose_frame = 0;
        losing_frame = 1;
        ltx_lost++;
      end
      if (losing_frame) begin
        if (kind == WORD_EDF) losing_frame = 0;
        if (kind == WORD_SDF || kind == WORD_EDF || kind == WORD_DATA) continue;
      end
      if (ltx_inject_kind != WORD_NONE && ltx_inject_kind == kind
          && (kind != WORD_DATA || far_rx.frame_live)
          && (kind != WORD_SDF || word[23:16] == far_rx.expected)) begin
        $display("far end cycle %0d: %s %s on ltx", cycle, ltx_inject_drop ? "drop" : "corrupt", word_text(word, word_flags));
        ltx_inject_kind = WORD_NONE;
        ltx_injected++;
        if (ltx_inject_drop) continue;
        if (kind == WORD_DATA) word = word ^ 32'h0000_0100;
        else if (kind == WORD_SDF || kind == WORD_EDF) word = word ^ 32'h0001_0000;
        else word = word ^ 32'h0100_0000;
      end
      if (!deaf) far_rx.take_word(word, word_flags);
    end
  endfunction

  // restart watch

  function automatic void begin_restart_watch();
    restart_watch = 1;
    watch_phase = STATE_RUN;
    watch_mask = dut_mask;
    watch_floor = restarts;
    watch_candidate = restarts;
    watch_pending = 0;
    watch_port_stalls = ltx_stalls;
  endfunction

  function automatic void watch_restart();
    watch_restarts++;
    watch_phase = STATE_INIT;
    watch_restart_cycle = cycle;
    watch_ready_cycle = -1;
    watch_run_cycle = -1;
    watch_candidate = restarts;
    watch_floor = restarts;
    watch_pending = 1;
    fresh_start = 0;
    fresh_ready = 0;
    pending_start = 0;
    pending_ready = 0;
    ready_entry_pending = 0;
    run_entry_pending = 0;
    pending_words = 0;
    pending_start_words = 0;
    pending_frames = 0;
    pending_word_last = -1;
    pending_start_last = -1;
    pending_late = 0;
    pending_late_text = "";
    old_words = 0;
    old_start_words = 0;
    old_frames = 0;
    old_word_last = -1;
    old_start_last = -1;
    old_start_text = "";
    pending_start_text = "";
  endfunction

  function automatic void watch_fail(string text);
    watch_failures++;
    fail(text);
  endfunction

  function automatic void note_old_word(bit start, bit sdf, int after, string text);
    old_words++;
    if (after > old_word_last) old_word_last = after;
    if (start) begin
      old_start_words++;
      if (after > old_start_last) begin
        old_start_last = after;
        old_start_text = text;
      end
      if (after > old_start_last_all) old_start_last_all = after;
    end
    if (sdf) old_frames++;
  endfunction

  // the far end has heard the dut's first INIT since the restart: its current link is old if it restarted
  function automatic void watch_resolve(bit old);
    watch_pending = 0;
    if (!old) begin
      fresh_start += pending_start;
      fresh_ready += pending_ready;
      return;
    end
    watch_floor = watch_candidate + 1;
    old_words += pending_words;
    old_start_words += pending_start_words;
    old_frames += pending_frames;
    if (pending_word_last > old_word_last) old_word_last = pending_word_last;
    if (pending_start_last > old_start_last) begin
      old_start_last = pending_start_last;
      old_start_text = pending_start_text;
    end
    if (pending_start_last > old_start_last_all) old_start_last_all = pending_start_last;
    if (ready_entry_pending) watch_fail($sformatf("DUT entered READY at cycle %0d on a word of the far link before its restart", watch_ready_cycle));
    if (run_entry_pending) watch_fail($sformatf("DUT entered RUN at cycle %0d on a word of the far link before its restart", watch_run_cycle));
    if (pending_late != 0)
      watch_fail($sformatf("%0d words of the far link before the DUT's restart reached it after it left INIT, the first %s", pending_late,
                           pending_late_text));
  endfunction

  // words reaching lrx, against the dut's last restart
  function automatic void watch_delivered(logic [63:0] data, logic [7:0] flags, logic valid, int link);
    logic [31:0] word;
    logic [3:0] word_flags;
    bit agreeing;
    bit start;
    bit ready;
    bit sdf;
    int after;
    if (!restart_watch || !valid || watch_restart_cycle < 0) return;
    after = int'(cycle - watch_restart_cycle);
    for (int slot = 0; slot < 2; slot++) begin
      word = data[32 * slot +: 32];
      word_flags = flags[4 * slot +: 4];
      if (word_flags == FLAGS_CONTROL && word[7:0] == CHAR_IDLE) continue;
      agreeing = word_flags == FLAGS_CONTROL && control_word_good(word) && word[15:8] == ~watch_mask;
      start = agreeing && (word[7:0] == CHAR_INIT || (word[7:0] == CHAR_READY && !word[16]));
      ready = agreeing && word[7:0] == CHAR_READY;
      sdf = word_flags == FLAGS_CONTROL && word[7:0] == CHAR_SDF;
      if (link > watch_candidate || (link >= watch_floor && !watch_pending)) begin
        if (start) fresh_start++;
        if (ready) fresh_ready++;
      end else if (link == watch_candidate && watch_pending) begin
        if (start) pending_start++;
        if (ready) pending_ready++;
        pending_words++;
        if (after > pending_word_last) pending_word_last = after;
        if (start) begin
          pending_start_words++;
          if (after > pending_start_last) begin
            pending_start_last = after;
            pending_start_text = word_text(word, word_flags);
          end
        end
        if (sdf) pending_frames++;
        if (watch_phase != STATE_INIT) begin
          if (pending_late == 0) pending_late_text = $sformatf("%s at cycle %0d", word_text(word, word_flags), cycle);
          pending_late++;
        end
      end else begin
        note_old_word(start, sdf, after, word_text(word, word_flags));
        if (watch_phase != STATE_INIT)
          watch_fail($sformatf("%s of the far link before the DUT's restart reached it %0d cycles after the restart, after it left INIT",
                               word_text(word, word_flags), after));
      end
    end
  endfunction

  // the dut's own words at ltx show its link state a few cycles late
  function automatic void watch_sent(logic [63:0] data, logic [7:0] flags);
    logic [31:0] word;
    if (!restart_watch) return;
    for (int slot = 0; slot < 2; slot++) begin
      word = data[32 * slot +: 32];
      if (flags[4 * slot +: 4] != FLAGS_CONTROL) continue;
      case (word[7:0])
        CHAR_INIT: begin
          watch_mask = word[15:8];
          if (watch_phase != STATE_INIT) begin
            watch_restart();
            // the bench's model of the dut learns of the restart here, not a link delay later at the far end
            if (dut_rx.state != STATE_INIT) dut_restarted(ltx_stalls - watch_port_stalls);
          end
        end
        CHAR_READY: begin
          if (!word[16] && watch_phase == STATE_INIT) begin
            watch_phase = STATE_READY;
            watch_ready_cycle = cycle;
            if (fresh_start == 0 && pending_start == 0)
              watch_fail($sformatf("DUT entered READY %0d cycles after its restart with no INIT or READY of a far link since",
                                   cycle - watch_restart_cycle));
            else if (fresh_start == 0 && !watch_pending)
              watch_fail($sformatf("DUT entered READY %0d cycles after its restart on a word of the far link before it",
                                   cycle - watch_restart_cycle));
            else if (fresh_start == 0) ready_entry_pending = 1;
          end else if (word[16] && watch_phase == STATE_READY) begin
            watch_phase = STATE_RUN;
            watch_run_cycle = cycle;
          end
        end
        CHAR_SDF, CHAR_ACK, CHAR_NACK, CHAR_FCT: begin
          if (watch_phase == STATE_READY) begin
            watch_phase = STATE_RUN;
            watch_run_cycle = cycle;
            if (fresh_ready == 0 && pending_ready == 0)
              watch_fail($sformatf("DUT entered RUN %0d cycles after its restart with no READY of a far link since",
                                   cycle - watch_restart_cycle));
            else if (fresh_ready == 0 && !watch_pending)
              watch_fail($sformatf("DUT entered RUN %0d cycles after its restart on a word of the far link before it",
                                   cycle - watch_restart_cycle));
            else if (fresh_ready == 0) run_entry_pending = 1;
          end
        end
        default: ;
      endcase
    end
    watch_port_stalls = ltx_stalls;
  endfunction

  // the first dut INIT sent since its restart settles the candidate link when it reaches the far end
  function automatic void watch_heard(logic [63:0] data, logic [7:0] flags, int sent_after);
    if (!restart_watch || !watch_pending || sent_after != watch_restarts) return;
    for (int slot = 0; slot < 2; slot++)
      if (flags[4 * slot +: 4] == FLAGS_CONTROL && data[32 * slot +: 8] == CHAR_INIT) begin
        watch_resolve(restarts > watch_candidate);
        return;
      end
  endfunction

  // the dut restarted on its own: its entry to INIT lies a few cycles before its INIT reached ltx
  function automatic void dut_restarted(longint stalls);
    int early;
    early = INIT_LATENCY_MAX + int'(stalls);
    if (early > LINK_QUIET_CYCLES - QUIET_MARGIN) early = LINK_QUIET_CYCLES - QUIET_MARGIN;
    dut_rx.restart();
    dut_rx.restarted = 0;
    dut_rx.begin_quiet(LINK_QUIET_CYCLES - early - QUIET_MARGIN, early + 2 * QUIET_MARGIN);
    dut_credit_restart();
  endfunction

  // a core reset: the entry follows the release of rst_n through its synchronizer
  function automatic void dut_core_reset(bit released);
    timer_reset(!released);
    if (restart_watch && !released) watch_restart();
    if (restart_watch && released) watch_restart_cycle = cycle;
    dut_rx.restart();
    dut_rx.restarted = 0;
    if (released) dut_rx.begin_quiet(LINK_QUIET_CYCLES - QUIET_MARGIN, 4 + 2 * QUIET_MARGIN);
    else dut_rx.begin_quiet(1 << 20, 0);
    dut_credit_restart();
  endfunction

  // scripted lrx cycles
  function automatic void script_gap(int cycles);
    repeat (cycles) begin
      script_data.push_back(0);
      script_flags.push_back(0);
      script_valid.push_back(0);
    end
  endfunction

  function automatic void script_control(logic [31:0] word);
    script_data.push_back({idle_word(), word});
    script_flags.push_back({FLAGS_CONTROL, FLAGS_CONTROL});
    script_valid.push_back(1);
  endfunction

  // a one-beat read request on vc 4, where the dut is target under the reset roles
  function automatic void script_frame(logic [7:0] seq, logic [31:0] address);
    logic [31:0] sdf;
    logic [31:0] payload[$];
    sdf = sdf_word(3'd4, seq);
    payload = {request_header(KIND_READ, 5'd1, 1, 3'd3, BURST_INCR, 1'b0, 4'd0, 3'd0, 4'd0, 1'b1, 4'd4), address};
    script_data.push_back({payload[0], sdf});
    script_flags.push_back({FLAGS_DATA, FLAGS_CONTROL});
    script_valid.push_back(1);
    script_data.push_back({edf_word(frame_crc(sdf, payload)), payload[1]});
    script_flags.push_back({FLAGS_CONTROL, FLAGS_DATA});
    script_valid.push_back(1);
  endfunction

  function automatic void begin_script();
    script_data = {};
    script_flags = {};
    script_valid = {};
    script_popped = 0;
    script_start = -1;
    link_script = 1;
    deaf = 1;
  endfunction

  function automatic void end_script();
    link_script = 0;
    deaf = 0;
    restart_link("script ended");
  endfunction

  function automatic void after_receive();
    link_frame frame;
    if (far_rx.restarted) begin
      restart_link("INIT received in RUN");
      if (dut_rx.state == STATE_RUN) dut_restarted(ltx_stalls - init_stalls_base);
      return;
    end
    if (far_rx.state != last_state) begin
      if (far_rx.state == STATE_READY) far_ready_entry = cycle;
      last_state = far_rx.state;
      state_changes++;
      link_timer = 15;
    end
    take_controls();
    while (far_rx.committed.size() != 0) begin
      frame = far_rx.committed.pop_front();
      take_frame(frame);
    end
    far_rx.aborted = {};
    if (far_rx.nack_queued) begin
      far_rx.nack_queued = 0;
      nack_pending = 1;
      nack_pending_number = far_rx.nack_number;
      nack_forced = 0;
      far_rx.nack_numbers = {};
    end
    if (far_rx.ack_queued) begin
      far_rx.ack_queued = 0;
      if (!ack_pending) ack_due = cycle + ack_delay;
      ack_pending = 1;
      ack_pending_number = far_rx.ack_number;
    end
    if (far_rx.ready_answer) begin
      far_rx.ready_answer = 0;
      ready_answer_pending = 1;
    end
  endfunction

  // a forced nack once the dut is in the wanted phase; inside a replay needs a replay, so a plain nack starts one
  function automatic void force_nack();
    bit in_new_frame;
    bit in_replay;
    int window;
    if (force_nack_mode == 0 || nack_pending || retry_waiting || far_rx.state != STATE_RUN) return;
    window = int'(8'(dut_next_seq - dut_ack_point));
    if (window == 0 || window > 8) return;
    in_new_frame = tx_in_frame && tx_sdf[23:16] == dut_next_seq && tx_payload.size() > force_nack_words;
    in_replay = tx_in_frame && tx_sdf[23:16] != dut_next_seq && tx_payload.size() > 2;
    if ((force_nack_mode == 1 || force_nack_mode == 4) && !in_new_frame) return;

    // the nack at the window end must reach the dut well before the frame's edf
    if (force_nack_mode == 4 && (tx_payload[0][1:0] != KIND_WRITE
        || write_payload_words(int'(tx_payload[0][11:7]) + 1) - tx_payload.size() < 40)) return;
    if (force_nack_mode == 2 && !in_replay && cycle - last_forced_cycle < 200) return;
    nack_pending = 1;
    nack_forced = 1;
    nack_pending_number = (force_nack_mode == 4) ? dut_next_seq : dut_ack_point + 8'($urandom_range(window - 1));
    last_forced_cycle = cycle;
    if (in_new_frame) forced_in_frame++;
    if (in_replay) forced_in_replay++;
  endfunction

  function automatic void timers();
    int vc;
    if (nack_repeat_due == cycle) begin
      nack_repeat_due = -1;
      nack_pending = 1;
      nack_pending_number = nack_repeat_number;
      nack_forced = 0;
      nacks_repeated++;
    end
    for (vc = 0; vc < 8; vc++) begin
      if (draining[vc] && cycle >= drain_due[vc]) begin
        draining[vc] = 0;
        far_rx.slot_full[vc] = 0;
        far_fct_count[vc] = far_fct_count[vc] + 4'd1;
        fct_pending[vc] = 1;
      end
    end
    periodic_timer++;
    if (periodic_timer >= 64 && far_rx.state == STATE_RUN) begin
      periodic_timer = 0;
      for (int step = 0; step < 8; step++) begin
        vc = (fct_rotation + step) % 8;
        if (!far_rx.slot_full[vc] && !draining[vc]) begin
          fct_pending[vc] = 1;
          break;
        end
      end
    end
    if (far_rx.state == STATE_RUN && unacked.size() != 0 && !replaying && cycle - last_ack_progress > own_timeout) begin
      if (timeouts_are_errors) fail($sformatf("no ACK for frame seq %0d within %0d cycles", unacked[0].seq, own_timeout));
      start_replay();
    end
    if (retry_waiting && cycle - retry_nack_cycle > 300) begin
      if (retry_in_window && !channel.restart_window)
        fail($sformatf("no replay from seq %0d within 300 cycles of the NACK", retry_seq));
      retry_waiting = 0;
    end
  endfunction

  // a frame of the wrong kind for its channel, and a reply that names no request
  function automatic void queue_special(int vc, bit wrong_kind, logic [4:0] tag);
    outgoing_frame frame;
    frame = new();
    frame.vc = 3'(vc);
    frame.ready_cycle = cycle;
    frame.kind_error = wrong_kind;
    frame.burst_serial = -1;
    frame.largest = 0;
    if (!wrong_kind || active_mask[vc] == 1'b1) frame.payload = {read_reply_header(tag, 1), 32'h0, 32'h1234_5678, 32'h9ABC_DEF0};
    else frame.payload = {request_header(KIND_READ, 5'd0, 1, 3'd3, BURST_INCR, 1'b0, 4'd0, 3'd0, 4'd0, 1'b1, 4'(vc)), 32'h0000_1000};
    queued[vc].push_back(frame);
  endfunction

  initial begin
    channel = channels();
    trace = $test$plusargs("trace");
    far_rx = new("far end", 8'hF0);
    dut_rx = new("dut model", 8'h0F);
    far_memory = new(8'h5A);
    far_monitor = new();
    burst_serial = 0;
    fct_rotation = 0;
    pick_rotation = 0;
    periodic_timer = 0;
    ltx_prev_sdf = 0;
    ltx_prev_largest = 0;
    ltx_prev_vc = 0;
    ltx_run_frames = 0;
    ltx_run_cycles = 0;
    ltx_run_repeats = 0;
    ltx_run_phase = 0;
    lrx_prev_sdf = 0;
    lrx_prev_largest = 0;
    lrx_prev_vc = 0;
    lrx_run_frames = 0;
    lrx_run_cycles = 0;
    lrx_run_repeats = 0;
    dut_mask = 8'h0F;
    dut_mask_known = 0;
    last_state = STATE_INIT;
    emit_new = 0;
    ltx_stalls = 0;
    init_stalls_base = 0;
    last_link_stalls = 0;
    last_link_prompt = 1;
    foreach (fct_seen[vc]) fct_seen[vc] = 0;
    restart_link("power up");
    dut_credit_restart();
    lrx_data = 0;
    lrx_flag = 0;
    lrx_valid = 0;
    ltx_ready = 1;
  end

  logic [63:0] next_data;
  logic [7:0]  next_flag;
  logic        next_valid;
  int          next_link;
  logic [63:0] line_data;
  logic [7:0]  line_flag;
  int          line_restarts;

  // ready words as the dut sends them, counted once both ends run
  function automatic void count_ready_words(logic [63:0] data, logic [7:0] flags);
    logic [31:0] word;
    for (int slot = 0; slot < 2; slot++) begin
      word = data[32 * slot +: 32];
      if (flags[4 * slot +: 4] != FLAGS_CONTROL || word[7:0] != CHAR_READY) continue;
      dut_last_ready_sent = cycle;
      if (word[16]) dut_ready_answers++;
      if (far_rx.state != STATE_RUN || dut_rx.state != STATE_RUN) continue;
      dut_ready_after_run++;
      dut_ready_after_run_last = cycle;
      if (!word[16]) dut_ready_zero_after_run++;
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (ltx_valid && !ltx_ready) ltx_stalls++;
    if (!ltx_valid) ltx_empty_stalls = ltx_stalls;
    check_owed(ltx_valid && ltx_ready, ltx_data, ltx_flag);
    timer_step(cycle - 1, ltx_valid && ltx_ready, ltx_data, ltx_flag);
    timer_port(ltx_valid, ltx_ready);

    if (both_run_cycle < 0 && far_rx.state == STATE_RUN && dut_rx.state == STATE_RUN) both_run_cycle = cycle;
    if (ltx_valid && ltx_ready) begin
      count_ready_words(ltx_data, ltx_flag);
      watch_sent(ltx_data, ltx_flag);
      ltx_line_data.push_back(ltx_data);
      ltx_line_flag.push_back(ltx_flag);
      ltx_line_due.push_back(cycle + link_delay);
      ltx_line_restarts.push_back(watch_restarts);
    end
    if (forget_due >= 0 && cycle >= forget_due) begin
      last_init_cycle = -1;
      last_ready_cycle = -1;
      forget_due = -1;
    end
    while (ltx_line_due.size() != 0 && ltx_line_due[0] <= cycle) begin
      void'(ltx_line_due.pop_front());
      line_data = ltx_line_data.pop_front();
      line_flag = ltx_line_flag.pop_front();
      line_restarts = ltx_line_restarts.pop_front();
      check_sent_cycle(line_data, line_flag);
      receive(line_data, line_flag);
      after_receive();
      watch_heard(line_data, line_flag, line_restarts);

      // an INIT may have waited at ltx behind other words since the queue was last seen empty
      init_stalls_base = ltx_empty_stalls;
    end
    release_requests();

    if (restart_request) begin
      restart_request = 0;
      restart_link("requested");
    end
    if (far_rx.state == STATE_RUN && dut_rx.state == STATE_RUN && channel.restart_window && !channel.restart_pending) begin
      channel.restart_window = 0;
      channel.purge_optional();
    end
    if (wrong_kind_vc >= 0) begin
      queue_special(wrong_kind_vc, 1, 5'd31);
      wrong_kind_vc = -1;
    end
    if (unknown_tag_vc >= 0) begin
      queue_special(unknown_tag_vc, 0, unknown_tag);
      unknown_tag_vc = -1;
    end

    issue_far_bursts();
    timers();
    force_nack();
    aim_nack();
    next_cycle(next_data, next_flag, next_valid);
    lrx_line_data.push_back(next_data);
    lrx_line_flag.push_back(next_flag);
    lrx_line_valid.push_back(next_valid);
    lrx_line_due.push_back(cycle + link_delay);
    lrx_line_link.push_back(restarts);
    next_data = 0;
    next_flag = 0;
    next_valid = 0;
    next_link = restarts;
    if (lrx_line_due[0] <= cycle) begin
      void'(lrx_line_due.pop_front());
      next_data = lrx_line_data.pop_front();
      next_flag = lrx_line_flag.pop_front();
      next_valid = lrx_line_valid.pop_front();
      next_link = lrx_line_link.pop_front();
    end
    delivered(next_data, next_flag, next_valid);
    timer_deliver(next_data, next_flag, next_valid);
    watch_delivered(next_data, next_flag, next_valid, next_link);
    far_rx.tick();
    dut_rx.tick();
    lrx_data <= next_data;
    lrx_flag <= next_flag;
    lrx_valid <= next_valid;
    ltx_ready <= !ltx_hold && ($urandom_range(99) < ready_percent);
  end

endmodule

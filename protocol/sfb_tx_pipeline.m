-- sizes
const
  VCS : 2;
  SEQ_MOD : 4;
  SLOTS : 2;
  RETRY_BOUND : 8;
  WORD_GAP : true;
  CHECK_PROGRESS : false;

-- rule switches, true is the corrected engine
const
  FIX_RESUME : true;
  FIX_TIMEOUT_HOLD : true;
  FIX_NACK_COVER : true;

type
  vc_t : 0..VCS-1;
  seq_t : 0..SEQ_MOD-1;
  slot_t : 0..SLOTS-1;
  window_t : 0..SLOTS;
  input_t : enum { NONE, ACK, NACK };

  control_r : record
    kind : input_t;
    seq : seq_t;
  end;

  -- one cycle of a frame, part 0 is the SDF with payload word 0, part 1 the EDF
  cycle_r : record
    valid : boolean;
    replay : boolean;
    vc : vc_t;
    seq : seq_t;
    part : 0..1;
  end;

var
  -- posted frames and credit
  post : array [vc_t] of boolean;
  credit : array [vc_t] of boolean;
  pending : array [vc_t] of boolean;

  -- retry table
  next_seq : seq_t;
  unacked : window_t;
  retry_vc : array [slot_t] of vc_t;

  -- retry path
  lrx_reg : control_r;
  control_reg : control_r;
  replay_req : boolean;
  replay_from : seq_t;
  replay_unsent : boolean;
  unsent_from : seq_t;

  -- frame select
  replaying : boolean;
  replay_seq : seq_t;
  replay_edf : boolean;
  new_active : boolean;
  new_vc : vc_t;
  pending_seq : array [vc_t] of seq_t;
  resume : boolean;
  resume_vc : vc_t;

  -- data path
  address_reg : cycle_r;
  memory_out : cycle_r;
  data_reg : cycle_r;
  ltx_reg : cycle_r;

  -- checker state
  retry_seq : array [slot_t] of seq_t;
  far_full : array [vc_t] of boolean;
  replayed : array [slot_t] of boolean;
  first_replay : boolean;
  latency_on : boolean;
  latency : 0..RETRY_BOUND+1;
  latency_seq : seq_t;
  latency_stalled : boolean;
  aborted : boolean;
  aborted_vc : vc_t;

function seq_add(a : seq_t; b : 0..SEQ_MOD) : seq_t;
begin
  return (a + b) % SEQ_MOD;
end;

function seq_diff(a : seq_t; b : seq_t) : seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function base_seq() : seq_t;
begin
  return seq_diff(next_seq, unacked);
end;

function idle_cycle() : cycle_r;
var c : cycle_r;
begin
  undefine c;
  c.valid := false;
  return c;
end;

procedure retire(k : window_t);
var left : window_t;
begin
  left := k;
  while left > 0 do
    undefine retry_vc[base_seq() % SLOTS];
    undefine retry_seq[base_seq() % SLOTS];
    unacked := unacked - 1;
    left := left - 1;
  end;
end;

function in_flight() : 0..VCS;
var c : 0..VCS;
begin
  c := 0;
  for v : vc_t do
    if pending[v] then
      c := c + 1;
    endif;
  end;
  return c;
end;

function issue_seq() : seq_t;
begin
  return seq_add(next_seq, in_flight());
end;

function replay_step(c : cycle_r) : boolean;
begin
  return c.valid & c.replay;
end;

function eligible(v : vc_t) : boolean;
begin
  return post[v] & credit[v] & !replaying & !replay_req & !new_active
       & unacked + in_flight() < SLOTS & !pending[v];
end;

ruleset word : input_t; word_seq : seq_t; ready : boolean; timeout : boolean;
        pick : vc_t do
  rule "edge"
    (word != NONE | word_seq = 0) & (word = NONE | !timeout)
    & (word = NONE | !WORD_GAP | (lrx_reg.kind = NONE & control_reg.kind = NONE))
    & (!timeout | !FIX_TIMEOUT_HOLD
       | (!replaying & !replay_req & !replay_step(address_reg) & !replay_step(memory_out)
          & !replay_step(data_reg)))
    & (pick = 0 | (eligible(0) & eligible(1)))
  ==>
  var stall : boolean;
      take_replay : boolean;
      old_control : control_r;
      old_data : cycle_r;
      old_memory : cycle_r;
      old_address : cycle_r;
      issue : cycle_r;
      committing : boolean;
      ignored : boolean;
      covered : boolean;
      old_unsent : boolean;
      old_unsent_from : seq_t;
      d : seq_t;
      s : seq_t;
  begin
    stall := ltx_reg.valid & !ready;
    take_replay := replay_req & !stall;
    old_control := control_reg;
    old_data := data_reg;
    old_memory := memory_out;
    old_address := address_reg;
    old_unsent := replay_unsent;
    if old_unsent then
      old_unsent_from := unsent_from;
    endif;
    committing := false;

    -- latency count
    if latency_on & latency <= RETRY_BOUND then
      latency := latency + 1;
    endif;
    if latency_on & !ready then
      latency_stalled := true;
    endif;

    if !stall then
      -- edge 6, push to the link output register
      if take_replay then
        ltx_reg := idle_cycle();
      else
        ltx_reg := old_data;
      endif;
      if ltx_reg.valid & ltx_reg.replay & ltx_reg.part = 0 then
        replay_unsent := false;
        undefine unsent_from;
        if latency_on & ltx_reg.seq = latency_seq then
          assert latency <= RETRY_BOUND | latency_stalled "retry latency above bound";
          latency_on := false;
          undefine latency;
          undefine latency_seq;
          latency_stalled := false;
        endif;
      endif;
      committing := ltx_reg.valid & !ltx_reg.replay & ltx_reg.part = 1;

      -- edges 5 and 4, retry data register and retry buffer access
      if take_replay then
        data_reg := idle_cycle();
        memory_out := idle_cycle();
      else
        data_reg := old_memory;
        memory_out := old_address;
      endif;

      -- edge 3, frame select and retry buffer address
      issue := idle_cycle();
      if take_replay then
        -- abort the new frames in progress
        for v : vc_t do
          if pending[v] & pending_seq[v] = next_seq then
            resume := FIX_RESUME;
            resume_vc := v;
            aborted := true;
            aborted_vc := v;
          endif;
          pending[v] := false;
          undefine pending_seq[v];
        end;
        new_active := false;
        undefine new_vc;
        replay_req := false;
        if unacked > 0 then
          replaying := true;
          replay_edf := false;
          if seq_diff(replay_from, base_seq()) < unacked then
            replay_seq := replay_from;
          else
            replay_seq := base_seq();
          endif;
          for i : slot_t do
            replayed[i] := false;
          end;
          first_replay := true;
          replay_unsent := true;
          unsent_from := replay_seq;
          if latency_on then
            latency_seq := replay_seq;
          endif;
        endif;
        undefine replay_from;
      endif;

      if replaying then
        s := replay_seq;
        assert !isundefined(retry_seq[s % SLOTS]) & retry_seq[s % SLOTS] = s
          "replay of a frame that is not in the retry buffer";
        issue.valid := true;
        issue.replay := true;
        issue.vc := retry_vc[s % SLOTS];
        issue.seq := s;
        if !replay_edf then
          if first_replay then
            assert s = base_seq() "replay does not start at the oldest frame";
            first_replay := false;
          endif;
          assert !replayed[s % SLOTS] "frame replayed twice in one replay";
          replayed[s % SLOTS] := true;
          issue.part := 0;
          replay_edf := true;
        else
          issue.part := 1;
          replay_edf := false;
          replay_seq := seq_add(s, 1);
          if replay_seq = next_seq then
            for k : 0..SLOTS-1 do
              if k < unacked then
                assert replayed[seq_add(base_seq(), k) % SLOTS] "replay skipped a frame";
              endif;
            end;
            replaying := false;
            undefine replay_seq;
            undefine replay_edf;
          endif;
        endif;
      elsif new_active then
        issue.valid := true;
        issue.replay := false;
        issue.vc := new_vc;
        issue.seq := pending_seq[new_vc];
        issue.part := 1;
        new_active := false;
        undefine new_vc;
      elsif !replay_req then
        if resume then
          if eligible(resume_vc) then
            new_active := true;
            new_vc := resume_vc;
          endif;
        elsif eligible(pick) then
          new_active := true;
          new_vc := pick;
        endif;
        if new_active then
          if aborted then
            assert new_vc = aborted_vc & issue_seq() = next_seq
              "aborted frame lost its sequence number";
            aborted := false;
            undefine aborted_vc;
          endif;
          resume := false;
          undefine resume_vc;
          issue.valid := true;
          issue.replay := false;
          issue.vc := new_vc;
          issue.seq := issue_seq();
          issue.part := 0;
          pending[new_vc] := true;
          pending_seq[new_vc] := issue.seq;
        endif;
      endif;
      address_reg := issue;
    endif;

    -- edge 2, acknowledgement and replay request, from the old window
    if old_control.kind = ACK then
      d := seq_diff(old_control.seq, base_seq());
      if d < unacked then
        retire(d + 1);
      endif;
    elsif old_control.kind = NACK then
      d := seq_diff(old_control.seq, base_seq());
      ignored := d >= unacked;
      -- a NACK of the frame that the unsent replay starts at asks for nothing new
      covered := FIX_NACK_COVER & old_unsent & old_control.seq = old_unsent_from;
      if d < unacked then
        retire(d);
        if !covered then
          replay_req := true;
          replay_from := old_control.seq;
        endif;
      elsif d = unacked then
        retire(d);
      endif;
      if ignored & latency_on & latency_seq = old_control.seq then
        -- nothing to replay, nothing to time
        latency_on := false;
        undefine latency;
        undefine latency_seq;
        latency_stalled := false;
      endif;
    endif;
    if timeout & (unacked > 0 | committing) & old_control.kind != NACK then
      replay_req := true;
      replay_from := base_seq();
    endif;
    if replaying then
      if unacked = 0 then
        replaying := false;
        undefine replay_seq;
        undefine replay_edf;
      elsif seq_diff(replay_seq, base_seq()) >= unacked then
        replay_seq := base_seq();
        replay_edf := false;
      endif;
    endif;

    -- edge 6 commit, a new frame joins the window as its EDF is pushed
    if committing then
      s := ltx_reg.seq;
      assert s = next_seq "new frame committed out of order";
      assert !far_full[ltx_reg.vc] "new frame sent without credit";
      assert credit[ltx_reg.vc] "credit lost in flight";
      retry_vc[s % SLOTS] := ltx_reg.vc;
      retry_seq[s % SLOTS] := s;
      next_seq := seq_add(s, 1);
      unacked := unacked + 1;
      credit[ltx_reg.vc] := false;
      far_full[ltx_reg.vc] := true;
      post[ltx_reg.vc] := false;
      pending[ltx_reg.vc] := false;
      undefine pending_seq[ltx_reg.vc];
    endif;

    -- edges 0 and 1, input register and decoded control word
    control_reg := lrx_reg;
    lrx_reg.kind := word;
    if word = NONE then
      undefine lrx_reg.seq;
    else
      lrx_reg.seq := word_seq;
    endif;
    -- a NACK of the number being timed keeps the count until its replay is pushed
    if word = NACK & !(latency_on & latency_seq = word_seq) then
      latency_on := true;
      latency := 0;
      latency_seq := word_seq;
      latency_stalled := !ready;
    endif;
  end;
end;

-- environment
ruleset v : vc_t do
  rule "post frame"
    !post[v]
  ==>
  begin
    post[v] := true;
  end;

  rule "far end drains"
    far_full[v]
  ==>
  begin
    far_full[v] := false;
  end;

  rule "FCT"
    !credit[v] & !far_full[v]
  ==>
  begin
    credit[v] := true;
  end;
end;

startstate
begin
  for v : vc_t do
    post[v] := false;
    credit[v] := true;
    pending[v] := false;
    far_full[v] := false;
  end;
  next_seq := 0;
  unacked := 0;
  undefine retry_vc;
  undefine retry_seq;
  lrx_reg.kind := NONE;
  undefine lrx_reg.seq;
  control_reg.kind := NONE;
  undefine control_reg.seq;
  replay_req := false;
  undefine replay_from;
  replay_unsent := false;
  undefine unsent_from;
  replaying := false;
  undefine replay_seq;
  undefine replay_edf;
  undefine pending_seq;
  new_active := false;
  undefine new_vc;
  resume := false;
  undefine resume_vc;
  address_reg := idle_cycle();
  memory_out := idle_cycle();
  data_reg := idle_cycle();
  ltx_reg := idle_cycle();
  for i : slot_t do
    replayed[i] := false;
  end;
  first_replay := false;
  latency_on := false;
  undefine latency;
  undefine latency_seq;
  latency_stalled := false;
  aborted := false;
  undefine aborted_vc;
end;

invariant "at most the window unacknowledged"
  unacked <= SLOTS;

liveness "pipeline drains"
  !CHECK_PROGRESS | unacked = 0 & !replaying & !new_active & !ltx_reg.valid & !data_reg.valid
  & !memory_out.valid & !address_reg.valid;

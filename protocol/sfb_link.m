-- sizes
const
  VCS : 2;
  SEQ_MOD : 4;
  HALF : 2;
  WINDOW : 2;
  FCT_MOD : 2;
  INDEX_MOD : 8;
  DEPTH : 2;
  FAULTS : 1;
  RESETS : 1;
  ROLE_RESET : 3;
  TWO_WAY : false;
  FRAMES : 0;
  SEQ_START : 0;
  CHECK_PROGRESS : true;
  VC_ORDER : true;

-- rule switches, true is the corrected protocol
const
  FIX_QUIET : true;
  FIX_FIRST_INIT : true;
  FIX_ABORT_CREDIT : true;
  FIX_KIND_COUNT : true;
  FIX_NACK_ABORT : true;
  FIX_INIT_ANSWER : true;
  FIX_RUN_INIT : true;

type
  end_t : 0..1;
  vc_t : 0..VCS-1;
  seq_t : 0..SEQ_MOD-1;
  window_t : 0..WINDOW;
  slot_t : 0..WINDOW-1;
  count_t : 0..FCT_MOD-1;
  index_t : 0..INDEX_MOD-1;
  mask_t : 0..3;
  depth_t : 0..DEPTH;
  state_t : enum { INIT, READY, RUN };
  word_t : enum { W_FRAME, W_ACK, W_NACK, W_FCT, W_INIT, W_READY };

  word_r : record
    kind : word_t;
    vc : vc_t;
    seq : seq_t;
    count : count_t;
    mask : mask_t;
    answer : boolean;
    bad : boolean;
    request : boolean;
    tag : boolean;
    index : index_t;
    old : boolean;
    prior : boolean;
    early : boolean;
  end;

  channel_r : record
    words : array [0..DEPTH-1] of word_r;
    used : depth_t;
  end;

  post_r : record
    busy : boolean;
    tag : boolean;
  end;

  retry_r : record
    vc : vc_t;
    request : boolean;
    tag : boolean;
    index : index_t;
    old : boolean;
  end;

  rx_slot_r : record
    full : boolean;
  end;

  end_r : record
    state : state_t;
    mask : mask_t;
    role : mask_t;
    init_sent : boolean;
    quiet : boolean;

    -- transmitter
    post : array [vc_t] of post_r;
    post_tag : array [vc_t] of boolean;
    credit : array [vc_t] of boolean;
    last_count : array [vc_t] of count_t;
    next_seq : seq_t;
    next_index : index_t;
    unacked : window_t;
    retry : array [slot_t] of retry_r;
    replaying : boolean;
    replay_seq : seq_t;
    answer_pending : boolean;

    -- receiver
    expected : seq_t;
    nack_out : boolean;
    slot : array [vc_t] of rx_slot_r;
    rx_count : array [vc_t] of count_t;
    ack_pending : boolean;
    ack_seq : seq_t;
    nack_pending : boolean;
    nack_seq : seq_t;
    fct_pending : array [vc_t] of boolean;

    -- checker state
    heard : boolean;
    posted : 0..7;
    deliver_index : index_t;
    deliver_tag : array [vc_t] of boolean;
    owed : array [vc_t] of boolean;
  end;

var
  node : array [end_t] of end_r;
  link : array [end_t] of channel_r;
  faults : 0..FAULTS;
  resets : 0..RESETS;

-- functions
function other(e : end_t) : end_t;
begin
  return 1 - e;
end;

function seq_add(a : seq_t; b : 0..SEQ_MOD) : seq_t;
begin
  return (a + b) % SEQ_MOD;
end;

function seq_diff(a : seq_t; b : seq_t) : seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function base_seq(e : end_t) : seq_t;
begin
  return seq_diff(node[e].next_seq, node[e].unacked);
end;

function complement(m : mask_t) : mask_t;
begin
  return 3 - m;
end;

function bit(m : mask_t; v : vc_t) : boolean;
begin
  return ((m >> v) & 1) = 1;
end;

function room(e : end_t) : boolean;
begin
  return link[e].used < DEPTH;
end;

function carries(e : end_t; k : word_t) : 0..DEPTH;
var c : 0..DEPTH;
begin
  c := 0;
  for i : 0..DEPTH-1 do
    if i < link[e].used & link[e].words[i].kind = k then
      c := c + 1;
    endif;
  end;
  return c;
end;

procedure push(e : end_t; w : word_r);
begin
  assert link[e].used < DEPTH "channel overflow";
  link[e].words[link[e].used] := w;
  link[e].used := link[e].used + 1;
end;

procedure pop(e : end_t);
begin
  for i : 0..DEPTH-2 do
    link[e].words[i] := link[e].words[i+1];
  end;
  undefine link[e].words[DEPTH-1];
  link[e].used := link[e].used - 1;
end;

procedure stamp(e : end_t; var w : word_r);
begin
  w.prior := false;
  w.early := !node[e].heard;
end;

procedure frame(e : end_t; v : vc_t; s : seq_t; request : boolean;
                tag : boolean; index : index_t; old : boolean; bad : boolean);
var w : word_r;
begin
  undefine w;
  w.kind := W_FRAME;
  w.vc := v;
  w.seq := s;
  w.bad := bad;
  w.request := request;
  w.tag := tag;
  w.index := index;
  w.old := old;
  stamp(e, w);
  push(e, w);
end;

-- restart
procedure restart(e : end_t);
begin
  alias n : node[e] do
    n.state := INIT;
    n.mask := n.role;
    n.init_sent := false;
    n.quiet := FIX_QUIET;
    for v : vc_t do
      n.post[v].busy := false;
      undefine n.post[v].tag;
      n.post_tag[v] := false;
      n.credit[v] := true;
      n.last_count[v] := 0;
      n.slot[v].full := false;
      n.rx_count[v] := 0;
      n.fct_pending[v] := false;
      n.deliver_tag[v] := false;
      n.owed[v] := false;
    end;
    n.next_seq := SEQ_START;
    n.next_index := 0;
    n.unacked := 0;
    undefine n.retry;
    n.replaying := false;
    undefine n.replay_seq;
    n.answer_pending := false;
    n.expected := SEQ_START;
    n.nack_out := false;
    n.ack_pending := false;
    undefine n.ack_seq;
    n.nack_pending := false;
    undefine n.nack_seq;
    n.deliver_index := 0;
    n.posted := 0;
  end;

  -- checker marks
  node[other(e)].heard := false;
  for i : 0..DEPTH-1 do
    if i < link[e].used then
      link[e].words[i].prior := true;
    endif;
    if i < link[other(e)].used then
      link[other(e)].words[i].early := true;
      if link[other(e)].words[i].kind = W_FRAME then
        link[other(e)].words[i].old := true;
      endif;
    endif;
  end;
  for i : slot_t do
    if !isundefined(node[other(e)].retry[i].index) then
      node[other(e)].retry[i].old := true;
    endif;
  end;
end;

-- receiver queues
procedure queue_ack(e : end_t);
begin
  node[e].ack_pending := true;
  node[e].ack_seq := seq_diff(node[e].expected, 1);
end;

procedure queue_nack(e : end_t);
begin
  node[e].nack_pending := true;
  node[e].nack_seq := node[e].expected;
  node[e].nack_out := true;
end;

-- transmitter retire
procedure retire(e : end_t; k : window_t);
var s : seq_t;
    left : window_t;
begin
  alias n : node[e] do
    left := k;
    while left > 0 do
      s := base_seq(e);
      undefine n.retry[s % WINDOW];
      n.unacked := n.unacked - 1;
      left := left - 1;
    end;
    if n.replaying then
      if n.unacked = 0 then
        n.replaying := false;
        undefine n.replay_seq;
      elsif seq_diff(n.replay_seq, base_seq(e)) >= n.unacked then
        -- replay pointer fell behind the window
        n.replay_seq := base_seq(e);
      endif;
    endif;
  end;
end;

function eligible(e : end_t; v : vc_t) : boolean;
begin
  return node[e].state = RUN & node[e].post[v].busy & node[e].credit[v]
       & !node[e].replaying & node[e].unacked < WINDOW;
end;

-- received frame
procedure receive_frame(e : end_t; w : word_r);
var s : seq_t;
    d : seq_t;
begin
  alias n : node[e] do
    s := w.seq;
    if s = n.expected then
      n.nack_out := false;
      if w.bad then
        queue_nack(e);
      elsif n.slot[w.vc].full then
        queue_nack(e);
      else
        -- commit
        assert !w.old "frame from before a restart delivered";
        assert w.index = n.deliver_index "frame delivered out of sequence or twice";
        assert w.tag = n.deliver_tag[w.vc] "frames of one VC out of order";
        n.deliver_index := (n.deliver_index + 1) % INDEX_MOD;
        if VC_ORDER then
          n.deliver_tag[w.vc] := !n.deliver_tag[w.vc];
        endif;
        n.expected := seq_add(n.expected, 1);
        queue_ack(e);
        if w.request = bit(n.mask, w.vc) then
          -- kind error, nothing written
          if FIX_KIND_COUNT then
            n.rx_count[w.vc] := (n.rx_count[w.vc] + 1) % FCT_MOD;
            n.fct_pending[w.vc] := true;
            node[other(e)].owed[w.vc] := false;
          endif;
        else
          assert !n.slot[w.vc].full "receive slot written while full";
          n.slot[w.vc].full := true;
        endif;
      endif;
    else
      d := seq_diff(n.expected, s);
      if d >= 1 & d <= HALF then
        queue_ack(e);
      elsif !n.nack_out then
        queue_nack(e);
      endif;
    endif;
  end;
end;

-- abort, the frame in progress is cut off before a replay
procedure abort_frame(e : end_t; a : 0..VCS);
var s : seq_t;
begin
  alias n : node[e] do
    if a < VCS & room(e) then
      if n.replaying then
        s := n.replay_seq;
        alias r : n.retry[s % WINDOW] do
          frame(e, r.vc, s, r.request, r.tag, r.index, r.old, true);
        end;
      elsif eligible(e, a) then
        frame(e, a, n.next_seq, bit(n.mask, a), n.post[a].tag, n.next_index, false, true);
        if !FIX_ABORT_CREDIT then
          n.credit[a] := false;
        endif;
      endif;
    endif;
  end;
end;

-- received ack and nack
procedure receive_ack(e : end_t; s : seq_t);
var d : seq_t;
begin
  d := seq_diff(s, base_seq(e));
  if d < node[e].unacked then
    retire(e, d + 1);
  endif;
end;

procedure receive_nack(e : end_t; s : seq_t; a : 0..VCS);
var d : seq_t;
begin
  d := seq_diff(s, base_seq(e));
  if d <= node[e].unacked then
    if !FIX_NACK_ABORT | d < node[e].unacked then
      abort_frame(e, a);
    endif;
    retire(e, d);
    if node[e].unacked > 0 then
      node[e].replaying := true;
      node[e].replay_seq := s;
    endif;
  endif;
end;

-- received fct
procedure receive_fct(e : end_t; v : vc_t; c : count_t);
begin
  if c != node[e].last_count[v] then
    node[e].credit[v] := true;
    node[e].last_count[v] := c;
  endif;
end;

-- link words
procedure receive_word(e : end_t; w : word_r; a : 0..VCS);
var agree : boolean;
begin
  alias n : node[e] do
    agree := (w.kind = W_INIT | w.kind = W_READY) & w.mask = complement(n.mask);
    switch n.state
    case INIT:
      if agree & (n.init_sent | !FIX_FIRST_INIT)
         & !(FIX_INIT_ANSWER & w.kind = W_READY & w.answer) then
        n.state := READY;
      endif;
    case READY:
      if agree & w.kind = W_READY then
        n.state := RUN;
      endif;
    case RUN:
      switch w.kind
      case W_INIT:
        -- any INIT restarts a running end, the mask is checked in INIT
        if agree | FIX_RUN_INIT then
          abort_frame(e, a);
          restart(e);
        endif;
      case W_READY:
        if agree & !w.answer then
          n.answer_pending := true;
        endif;
      case W_FRAME:
        receive_frame(e, w);
      case W_ACK:
        receive_ack(e, w.seq);
      case W_NACK:
        receive_nack(e, w.seq, a);
      case W_FCT:
        receive_fct(e, w.vc, w.count);
      endswitch;
    endswitch;
  end;
end;

-- receive
ruleset e : end_t do
  ruleset a : 0..VCS do
    rule "receive word"
      link[other(e)].used > 0 & !node[e].quiet
      & (a = VCS | link[other(e)].words[0].kind = W_NACK
         | (link[other(e)].words[0].kind = W_INIT & node[e].state = RUN))
    ==>
    var w : word_r;
    begin
      w := link[other(e)].words[0];
      pop(other(e));
      if !w.prior then
        node[e].heard := true;
      endif;
      receive_word(e, w, a);
    end;
  end;

  -- quiet time after a restart, longer than the link round trip
  rule "quiet drop"
    link[other(e)].used > 0 & node[e].quiet
  ==>
  begin
    if !link[other(e)].words[0].prior then
      node[e].heard := true;
    endif;
    pop(other(e));
  end;

  rule "quiet ends"
    node[e].quiet & node[other(e)].heard
    & forall i : 0..DEPTH-1 do
        i < link[other(e)].used -> !link[other(e)].words[i].early
      end
  ==>
  begin
    node[e].quiet := false;
  end;
end;

-- handshake words
ruleset e : end_t do
  rule "send INIT"
    node[e].state = INIT & room(e) & carries(e, W_INIT) < 1
  ==>
  var w : word_r;
  begin
    undefine w;
    w.kind := W_INIT;
    w.mask := node[e].mask;
    stamp(e, w);
    push(e, w);
    node[e].init_sent := true;
  end;

  rule "send READY"
    node[e].state = READY & room(e) & carries(e, W_READY) < 1
  ==>
  var w : word_r;
  begin
    undefine w;
    w.kind := W_READY;
    w.mask := node[e].mask;
    w.answer := false;
    stamp(e, w);
    push(e, w);
  end;

  rule "answer READY"
    node[e].state = RUN & node[e].answer_pending & room(e)
  ==>
  var w : word_r;
  begin
    undefine w;
    w.kind := W_READY;
    w.mask := node[e].mask;
    w.answer := true;
    stamp(e, w);
    push(e, w);
    node[e].answer_pending := false;
  end;
end;

-- pending control words, NACK then ACK then FCT
ruleset e : end_t do
  rule "send NACK"
    node[e].state = RUN & node[e].nack_pending & room(e)
  ==>
  var w : word_r;
  begin
    undefine w;
    w.kind := W_NACK;
    w.seq := node[e].nack_seq;
    stamp(e, w);
    push(e, w);
    node[e].nack_pending := false;
    undefine node[e].nack_seq;
  end;

  rule "send ACK"
    node[e].state = RUN & !node[e].nack_pending & node[e].ack_pending & room(e)
  ==>
  var w : word_r;
  begin
    undefine w;
    w.kind := W_ACK;
    w.seq := node[e].ack_seq;
    stamp(e, w);
    push(e, w);
    node[e].ack_pending := false;
    undefine node[e].ack_seq;
  end;

  ruleset v : vc_t do
    rule "send FCT"
      node[e].state = RUN & !node[e].nack_pending & !node[e].ack_pending
      & node[e].fct_pending[v] & room(e)
      & forall u : vc_t do u < v -> !node[e].fct_pending[u] end
    ==>
    var w : word_r;
    begin
      undefine w;
      w.kind := W_FCT;
      w.vc := v;
      w.count := node[e].rx_count[v];
      stamp(e, w);
      push(e, w);
      node[e].fct_pending[v] := false;
    end;

    rule "refresh FCT"
      node[e].state = RUN & !node[e].slot[v].full & !node[e].fct_pending[v]
      & carries(e, W_FCT) = 0
    ==>
    begin
      node[e].fct_pending[v] := true;
    end;
  end;
end;

-- traffic
ruleset e : end_t; v : vc_t do
  rule "post frame"
    node[e].state = RUN & !node[e].post[v].busy & (e = 0 | TWO_WAY)
    & (FRAMES = 0 | node[e].posted < FRAMES)
  ==>
  begin
    if FRAMES > 0 then
      node[e].posted := node[e].posted + 1;
    endif;
    node[e].post[v].busy := true;
    node[e].post[v].tag := node[e].post_tag[v];
    if VC_ORDER then
      node[e].post_tag[v] := !node[e].post_tag[v];
    endif;
  end;

  rule "drain slot"
    node[e].state = RUN & node[e].slot[v].full
  ==>
  begin
    node[e].slot[v].full := false;
    node[e].rx_count[v] := (node[e].rx_count[v] + 1) % FCT_MOD;
    node[e].fct_pending[v] := true;
    node[other(e)].owed[v] := false;
  end;
end;

-- new frames
ruleset e : end_t; v : vc_t do
  rule "send new frame"
    eligible(e, v) & room(e)
  ==>
  var s : seq_t;
  begin
    alias n : node[e] do
      assert !n.owed[v] "new frame sent without credit";
      s := n.next_seq;
      n.retry[s % WINDOW].vc := v;
      n.retry[s % WINDOW].request := bit(n.mask, v);
      n.retry[s % WINDOW].tag := n.post[v].tag;
      n.retry[s % WINDOW].index := n.next_index;
      n.retry[s % WINDOW].old := false;
      frame(e, v, s, bit(n.mask, v), n.post[v].tag, n.next_index, false, false);
      n.next_seq := seq_add(s, 1);
      n.next_index := (n.next_index + 1) % INDEX_MOD;
      n.unacked := n.unacked + 1;
      n.credit[v] := false;
      n.owed[v] := true;
      n.post[v].busy := false;
      undefine n.post[v].tag;
    end;
  end;
end;

-- replay
ruleset e : end_t do
  rule "send replay frame"
    node[e].state = RUN & node[e].replaying & room(e)
  ==>
  var s : seq_t;
  begin
    alias n : node[e] do
      s := n.replay_seq;
      alias r : n.retry[s % WINDOW] do
        frame(e, r.vc, s, r.request, r.tag, r.index, r.old, false);
      end;
      n.replay_seq := seq_add(s, 1);
      if n.replay_seq = n.next_seq then
        n.replaying := false;
        undefine n.replay_seq;
      endif;
    end;
  end;

end;

ruleset e : end_t; a : 0..VCS do
  -- TIMEOUT is taken to exceed the round trip, so the link has gone quiet
  rule "timeout"
    node[e].state = RUN & node[e].unacked > 0 & !node[e].replaying
    & link[e].used = 0 & link[other(e)].used = 0
    & !node[other(e)].ack_pending & !node[other(e)].nack_pending
  ==>
  begin
    abort_frame(e, a);
    node[e].replaying := true;
    node[e].replay_seq := base_seq(e);
  end;
end;

-- faults
ruleset e : end_t do
  rule "lose word"
    faults < FAULTS & link[e].used > 0
  ==>
  begin
    cover "NACK lost" link[e].words[0].kind = W_NACK;
    if !link[e].words[0].prior then
      node[other(e)].heard := true;
    endif;
    pop(e);
    faults := faults + 1;
  end;

  ruleset s : seq_t; v : vc_t do
    rule "corrupt frame"
      faults < FAULTS & link[e].used > 0 & link[e].words[0].kind = W_FRAME
    ==>
    begin
      link[e].words[0].seq := s;
      link[e].words[0].vc := v;
      link[e].words[0].bad := true;
      faults := faults + 1;
    end;
  end;
end;

-- resets
ruleset e : end_t do
  rule "core reset"
    resets < RESETS
  ==>
  begin
    node[e].role := ROLE_RESET;
    restart(e);
    resets := resets + 1;
  end;

  ruleset m : 1..2 do
    rule "configure roles"
      node[e].role = ROLE_RESET
    ==>
    begin
      node[e].role := m;
      restart(e);
    end;

    ruleset a : 0..VCS do
      rule "software restart"
        resets < RESETS & node[e].role != ROLE_RESET
      ==>
      begin
        -- a frame word held at ltx goes out ahead of INIT and arrives cut off
        abort_frame(e, a);
        node[e].role := m;
        restart(e);
        resets := resets + 1;
      end;
    end;
  end;
end;

startstate
begin
  undefine node;
  undefine link;
  for e : end_t do
    link[e].used := 0;
  end;
  for e : end_t do
    node[e].role := ROLE_RESET;
    restart(e);
  end;
  faults := 0;
  resets := 0;
end;

-- properties
function work(e : end_t) : boolean;
begin
  return exists v : vc_t do node[e].post[v].busy | node[e].slot[v].full end
       | node[e].unacked > 0;
end;

function agreed() : boolean;
begin
  return node[0].role != ROLE_RESET & node[1].role = complement(node[0].role);
end;

invariant "unacknowledged frames within the window"
  forall e : end_t do node[e].unacked <= WINDOW end;

liveness "work drains"
  !CHECK_PROGRESS | (!work(0) & !work(1));

liveness "link comes up when the roles agree"
  !CHECK_PROGRESS | !agreed() | (node[0].state = RUN & node[1].state = RUN
               & link[0].used = 0 & link[1].used = 0);

-- Tracker message model

const
  NSLOT     : 2;
  LAST      : 3;
  QMAX      : 4;
  LONGEST   : 2;
  LIMIT0    : 1;
  LIMIT1    : 3;

  -- Set both to false to get back the rules that the first run broke.
  DEFER_COUNT_CLOSURE : true;
  REOPEN_STRADDLE     : true;
  -- Set to false to close again when an expiry finds the head at E.
  WAIT_FOR_RELEASE    : true;

type
  ch_t      : 0..1;
  feed_t    : 0..1;
  slot_t    : 0..NSLOT-1;
  num_t     : 0..LAST+1;
  msg_t     : 1..LAST;
  cnt_t     : 0..LAST;
  held_t    : 0..LAST*NSLOT;
  src_t     : enum { SRC_A, SRC_B, SRC_ANSWER };
  ikind_t   : enum { I_EXPIRY, I_PROBE, I_REARM };
  verdict_t : enum { V_NONE, V_RELEASE, V_DROP };

  record_t : record
    valid : boolean;
    ch    : ch_t;
    seq   : num_t;
    cnt   : cnt_t;
  end;

  slot_use_t : record
    busy    : boolean;
    copied  : boolean;
    verdict : verdict_t;
  end;

  event_t : record
    kind : ikind_t;
    ch   : ch_t;
  end;

  channel_t : record
    E           : num_t;
    R           : num_t;
    announced   : num_t;
    window      : boolean;
    expired     : boolean;
    exp_pending : boolean;
    held_msgs   : held_t;
    session     : 0..1;
    flag        : boolean;
    gap         : array [msg_t] of boolean;
  end;

  answer_t : record
    valid : boolean;
    lo    : msg_t;
    n     : 1..LONGEST;
  end;

var
  chan      : array [ch_t] of channel_t;
  held      : array [slot_t] of record_t;
  slot_use  : array [slot_t] of slot_use_t;
  queue     : array [0..QMAX-1] of event_t;
  queued    : 0..QMAX;
  next_out  : array [feed_t] of 1..LAST+2;
  feed_up   : array [feed_t] of boolean;
  ex_session: array [ch_t] of 0..1;
  watch     : array [ch_t] of num_t;
  answer    : array [ch_t] of answer_t;

-- stream and channel settings

function count_limit(c : ch_t) : cnt_t;
begin
  if c = 0 then return LIMIT0; else return LIMIT1; endif;
end;

function primary(c : ch_t) : feed_t;
begin
  if c = 0 then return 0; else return 1; endif;
end;

function max_num(a : num_t; b : num_t) : num_t;
begin
  if a > b then return a; else return b; endif;
end;

-- internal event queue

procedure post(k : ikind_t; c : ch_t);
begin
  assert queued < QMAX "internal event queue overflow";
  queue[queued].kind := k;
  queue[queued].ch := c;
  queued := queued + 1;
end;

procedure pop();
begin
  for i := 0 to QMAX-2 do
    if i + 1 < queued then
      queue[i] := queue[i+1];
    endif;
  endfor;
  queued := queued - 1;
  undefine queue[queued];
end;

-- held records

function held_count(c : ch_t) : 0..NSLOT;
var n : 0..NSLOT;
begin
  n := 0;
  for s : slot_t do
    if held[s].valid & held[s].ch = c then n := n + 1; endif;
  endfor;
  return n;
end;

function held_sum(c : ch_t) : held_t;
var n : held_t;
begin
  n := 0;
  for s : slot_t do
    if held[s].valid & held[s].ch = c then n := n + held[s].cnt; endif;
  endfor;
  return n;
end;

function lowest_slot(c : ch_t) : 0..NSLOT;
var best : 0..NSLOT;
begin
  best := NSLOT;
  for s : slot_t do
    if held[s].valid & held[s].ch = c then
      if best = NSLOT then
        best := s;
      elsif held[s].seq < held[best].seq then
        best := s;
      endif;
    endif;
  endfor;
  return best;
end;

function free_slot() : 0..NSLOT;
var best : 0..NSLOT;
begin
  best := NSLOT;
  for s : slot_t do
    if best = NSLOT & !slot_use[s].busy then best := s; endif;
  endfor;
  return best;
end;

-- messages to the replicator

procedure hold_request(s : slot_t);
begin
  if slot_use[s].busy then error "hold request for a slot in use"; endif;
  slot_use[s].busy := true;
  slot_use[s].copied := false;
  slot_use[s].verdict := V_NONE;
end;

procedure verdict(s : slot_t; v : verdict_t);
begin
  if !slot_use[s].busy then error "dispatch from a free slot"; endif;
  if slot_use[s].verdict != V_NONE then error "second dispatch of one slot"; endif;
  if !held[s].valid then error "dispatch from a slot with no held record"; endif;
  slot_use[s].verdict := v;
  held[s].valid := false;
  undefine held[s].ch;
  undefine held[s].seq;
  undefine held[s].cnt;
end;

-- subscriber view

procedure deliver(c : ch_t; S : num_t; C : cnt_t);
begin
  if S != watch[c] then error "forwarded packet is not the next in sequence"; endif;
  watch[c] := S + C;
end;

-- lost messages are counted once because watch only moves forward
procedure count_lost(c : ch_t; lo : num_t; hi : num_t);
begin
  if lo != watch[c] then error "loss does not start at the next message"; endif;
  if hi < lo then error "loss counted backward"; endif;
  watch[c] := hi;
end;

-- gap operations

procedure open_gap(c : ch_t; X : num_t);
begin
  if X > chan[c].R then
    for m := max_num(chan[c].E, chan[c].R) to X - 1 do
      chan[c].gap[m] := true;
    endfor;
    chan[c].R := X;
  endif;
  if !chan[c].window then
    chan[c].window := true;
    chan[c].expired := false;
  endif;
end;

procedure fill(c : ch_t; lo : num_t; hi : num_t);
begin
  if hi > lo then
    for m := lo to hi - 1 do
      chan[c].gap[m] := false;
    endfor;
  endif;
  chan[c].R := max_num(chan[c].R, hi);
end;

procedure announce(c : ch_t; X : num_t);
begin
  chan[c].announced := max_num(chan[c].announced, X);
end;

procedure close_window(c : ch_t);
begin
  chan[c].window := false;
  chan[c].expired := false;
  chan[c].announced := 0;
  for m : msg_t do chan[c].gap[m] := false; endfor;
end;

-- closure test after an advance or the last free
procedure settle(c : ch_t; advanced : boolean);
begin
  if held_count(c) = 0 & chan[c].announced <= chan[c].E then
    if chan[c].window then close_window(c); endif;
  elsif chan[c].window & advanced then
    chan[c].expired := false;
  endif;
end;

procedure advance(c : ch_t; X : num_t);
begin
  fill(c, chan[c].E, X);
  chan[c].E := X;
  if held_count(c) > 0 then post(I_PROBE, c); endif;
  settle(c, true);
end;

-- free or drop a held packet that E has passed
procedure retire(c : ch_t; s : slot_t);
var seq : num_t; fin : num_t;
begin
  seq := held[s].seq;
  fin := held[s].seq + held[s].cnt;
  chan[c].held_msgs := chan[c].held_msgs - held[s].cnt;
  verdict(s, V_DROP);
  if fin > chan[c].E then
    announce(c, fin);
    if REOPEN_STRADDLE then
      for m := chan[c].E to fin - 1 do
        chan[c].gap[m] := true;
      endfor;
    endif;
    open_gap(c, fin);
  endif;
  if held_count(c) > 0 then post(I_PROBE, c); endif;
  settle(c, false);
end;

procedure close_by_limit(c : ch_t);
var s : 0..NSLOT; target : num_t; old : num_t;
begin
  s := lowest_slot(c);
  if s != NSLOT then
    target := held[s].seq;
  else
    target := chan[c].announced;
  endif;
  old := chan[c].E;
  if target < old then error "window closure moves E backward"; endif;
  if target = old then error "window closure loses nothing"; endif;
  count_lost(c, old, target);
  if chan[c].announced <= target then chan[c].announced := 0; endif;
  advance(c, target);
end;

-- packet decision, rows 1 to 10
procedure decide_packet(c : ch_t; S : num_t; C : cnt_t; src : src_t; ok : boolean);
var s : 0..NSLOT; dup : boolean; from_primary : boolean;
begin
  if !ok then
    chan[c].flag := true;
    return;
  endif;

  if C = 0 then
    if S = chan[c].E then
      from_primary := (src = SRC_A & primary(c) = 0) | (src = SRC_B & primary(c) = 1);
      if from_primary | (src != SRC_ANSWER & !feed_up[primary(c)]) then
        deliver(c, S, 0);
      endif;
    elsif S > chan[c].E then
      announce(c, S);
      open_gap(c, S);
    endif;
    return;
  endif;

  if S = chan[c].E then
    deliver(c, S, C);
    advance(c, S + C);
    return;
  endif;

  if S + C <= chan[c].E then return; endif;

  if S < chan[c].E then
    announce(c, S + C);
    open_gap(c, S + C);
    return;
  endif;

  dup := false;
  for t : slot_t do
    if held[t].valid & held[t].ch = c & held[t].seq = S then dup := true; endif;
  endfor;
  if dup then return; endif;

  s := free_slot();
  if s != NSLOT then
    hold_request(s);
    held[s].valid := true;
    held[s].ch := c;
    held[s].seq := S;
    held[s].cnt := C;
    open_gap(c, S);
    fill(c, S, S + C);
    chan[c].held_msgs := chan[c].held_msgs + C;
    if chan[c].held_msgs > count_limit(c) then
      if DEFER_COUNT_CLOSURE then
        if !chan[c].exp_pending then
          chan[c].exp_pending := true;
          post(I_EXPIRY, c);
        endif;
      else
        close_by_limit(c);
      endif;
    endif;
    return;
  endif;

  announce(c, S + C);
  open_gap(c, S + C);
end;

-- internal event decision
procedure decide_internal(k : ikind_t; c : ch_t);
var s : 0..NSLOT; fin : num_t;
begin
  switch k
  case I_PROBE:
    s := lowest_slot(c);
    if s != NSLOT then
      if held[s].seq < chan[c].E then
        retire(c, s);
      elsif held[s].seq = chan[c].E then
        fin := held[s].seq + held[s].cnt;
        deliver(c, held[s].seq, held[s].cnt);
        chan[c].held_msgs := chan[c].held_msgs - held[s].cnt;
        verdict(s, V_RELEASE);
        advance(c, fin);
      endif;
    endif;

  case I_EXPIRY:
    chan[c].exp_pending := false;
    if chan[c].window & (chan[c].expired | chan[c].held_msgs > count_limit(c)) then
      s := lowest_slot(c);
      if s != NSLOT & held[s].seq < chan[c].E then
        retire(c, s);
        chan[c].exp_pending := true;
        post(I_EXPIRY, c);
      elsif s != NSLOT & held[s].seq = chan[c].E & WAIT_FOR_RELEASE then
        -- expire again behind the release probe
        chan[c].exp_pending := true;
        post(I_EXPIRY, c);
      else
        close_by_limit(c);
      endif;
    endif;

  case I_REARM:
    for t : slot_t do
      if held[t].valid & held[t].ch = c then verdict(t, V_DROP); endif;
    endfor;
    close_window(c);
    chan[c].E := 1;
    chan[c].R := 1;
    chan[c].held_msgs := 0;
    watch[c] := 1;
  endswitch;
end;

startstate
begin
  for c : ch_t do
    chan[c].E := 1;
    chan[c].R := 1;
    chan[c].announced := 0;
    chan[c].window := false;
    chan[c].expired := false;
    chan[c].exp_pending := false;
    chan[c].held_msgs := 0;
    chan[c].session := 0;
    chan[c].flag := false;
    for m : msg_t do chan[c].gap[m] := false; endfor;
    watch[c] := 1;
    answer[c].valid := false;
    undefine answer[c].lo;
    undefine answer[c].n;
    ex_session[c] := 0;
  endfor;
  for s : slot_t do
    held[s].valid := false;
    undefine held[s].ch;
    undefine held[s].seq;
    undefine held[s].cnt;
    slot_use[s].busy := false;
    undefine slot_use[s].copied;
    undefine slot_use[s].verdict;
  endfor;
  undefine queue;
  queued := 0;
  for f : feed_t do
    feed_up[f] := true;
    next_out[f] := 1;
  endfor;
end;

-- feeds, each in order with losses

ruleset f : feed_t do
  rule "feed sends its next packet"
    feed_up[f] & next_out[f] <= LAST + 1 & queued < QMAX - 1
  ==>
  var m : num_t; n : cnt_t; c : ch_t;
  begin
    c := 0;
    m := next_out[f];
    if m <= LAST then n := 1; else n := 0; endif;
    next_out[f] := m + 1;
    if f = 0 then
      decide_packet(c, m, n, SRC_A, ex_session[c] = chan[c].session);
    else
      decide_packet(c, m, n, SRC_B, ex_session[c] = chan[c].session);
    endif;
  end;

  rule "feed loses its next packet"
    next_out[f] <= LAST + 1
  ==>
  begin
    next_out[f] := next_out[f] + 1;
  end;
end;

-- only the primary feed of channel 0 fails, which is all that row 3 sees
rule "primary feed goes down"
  feed_up[primary(0)]
==>
begin
  feed_up[primary(0)] := false;
end;

rule "primary feed comes back"
  !feed_up[primary(0)]
==>
begin
  feed_up[primary(0)] := true;
end;

-- exchange starts a new session on channel 0
rule "session change"
  ex_session[0] = 0 & forall f : feed_t do next_out[f] = LAST + 2 end
==>
begin
  ex_session[0] := 1;
  for f : feed_t do next_out[f] := 1; endfor;
end;

-- channel 1 only competes for slots
rule "channel 1 holds a packet"
  !(exists s : slot_t do held[s].valid & held[s].ch = 1 end) & free_slot() != NSLOT
==>
var s : slot_t;
begin
  s := free_slot();
  hold_request(s);
  held[s].valid := true;
  held[s].ch := 1;
  held[s].seq := 2;
  held[s].cnt := 1;
end;

ruleset s : slot_t; v : verdict_t do
  rule "channel 1 gives up its packet"
    held[s].valid & held[s].ch = 1 & v != V_NONE
  ==>
  begin
    verdict(s, v);
  end;
end;

-- retransmission server, one answer in flight per channel, each starting
-- at the first message of a requested range
ruleset c : ch_t; lo : msg_t; n : 1..LONGEST do
  rule "server takes a request"
    chan[c].gap[lo] & (lo = 1 | !chan[c].gap[lo - 1]) & !answer[c].valid & lo + n - 1 <= LAST
  ==>
  begin
    answer[c].valid := true;
    answer[c].lo := lo;
    answer[c].n := n;
  end;
end;

ruleset c : ch_t do
  rule "answer arrives"
    answer[c].valid & queued < QMAX - 1
  ==>
  var lo : msg_t; n : 1..LONGEST;
  begin
    lo := answer[c].lo;
    n := answer[c].n;
    answer[c].valid := false;
    undefine answer[c].lo;
    undefine answer[c].n;
    decide_packet(c, lo, n, SRC_ANSWER, ex_session[c] = chan[c].session);
  end;
end;

-- host re-arms after a session mismatch
ruleset c : ch_t do
  rule "host re-arms"
    chan[c].flag & ex_session[c] != chan[c].session & queued < QMAX - 1
  ==>
  begin
    chan[c].flag := false;
    chan[c].session := ex_session[c];
    post(I_REARM, c);
  end;
end;

-- time passes the window threshold
ruleset c : ch_t do
  rule "window time expires"
    chan[c].window & !chan[c].expired & queued < QMAX - 1
  ==>
  begin
    chan[c].expired := true;
    if !chan[c].exp_pending then
      chan[c].exp_pending := true;
      post(I_EXPIRY, c);
    endif;
  end;
end;

-- tracker takes the oldest internal event
rule "tracker decides an internal event"
  queued > 0
==>
var k : ikind_t; c : ch_t;
begin
  k := queue[0].kind;
  c := queue[0].ch;
  pop();
  decide_internal(k, c);
end;

-- replicator
ruleset s : slot_t do
  rule "hold copy finishes"
    slot_use[s].busy & !slot_use[s].copied
  ==>
  begin
    slot_use[s].copied := true;
  end;

  rule "replicator frees the slot"
    slot_use[s].busy & slot_use[s].copied & slot_use[s].verdict != V_NONE
  ==>
  begin
    slot_use[s].busy := false;
    undefine slot_use[s].copied;
    undefine slot_use[s].verdict;
  end;
end;

-- ownership
invariant "a held record owns its slot"
  forall s : slot_t do
    held[s].valid -> (slot_use[s].busy & slot_use[s].verdict = V_NONE)
  end;

invariant "no slot leaks"
  forall s : slot_t do
    (slot_use[s].busy & slot_use[s].verdict = V_NONE) -> held[s].valid
  end;

-- data and order
invariant "subscribers are at E"
  forall c : ch_t do watch[c] = chan[c].E end;

invariant "held packets lie above E or await their probe"
  forall s : slot_t do
    (held[s].valid & held[s].ch = 0) -> (held[s].seq > chan[0].E |
                      exists i : 0..QMAX-1 do i < queued & queue[i].ch = 0 end)
  end;

invariant "a held packet at E has its probe queued"
  forall s : slot_t do
    (held[s].valid & held[s].ch = 0 & held[s].seq = chan[0].E) ->
      exists i : 0..QMAX-1 do i < queued & queue[i].kind = I_PROBE & queue[i].ch = 0 end
  end;

invariant "held message count"
  chan[0].held_msgs = held_sum(0);

-- every missing message below R is held or requested
invariant "gaps are requested"
  forall c : 0..0 do
    forall m : msg_t do
      (m >= chan[c].E & m < chan[c].R) ->
        (chan[c].gap[m] |
         exists s : slot_t do
           held[s].valid & held[s].ch = c & held[s].seq <= m & m < held[s].seq + held[s].cnt
         end)
    end
  end;

invariant "a closed window has no gap"
  forall c : 0..0 do
    !chan[c].window -> (chan[c].R = chan[c].E & held_count(c) = 0 &
                        forall m : msg_t do !chan[c].gap[m] end)
  end;

-- deadlock, as invariants
invariant "an expired window has its expiry queued"
  forall c : ch_t do
    (chan[c].window & chan[c].expired) -> chan[c].exp_pending
  end;

invariant "a pending expiry is in the queue"
  forall c : ch_t do
    chan[c].exp_pending ->
      exists i : 0..QMAX-1 do i < queued & queue[i].kind = I_EXPIRY & queue[i].ch = c end
  end;

invariant "an open window can still close"
  forall c : 0..0 do
    chan[c].window -> (held_count(c) > 0 | chan[c].announced > chan[c].E)
  end;

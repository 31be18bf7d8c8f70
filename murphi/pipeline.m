-- Tracker pipeline model

const
  NSLOT  : 3;
  LAST   : 4;
  QMAX   : 3;
  LIMIT  : 1;
  COPIES : 2;

  -- Set one to false to see the hazard that it removes.
  FORWARD_STATE   : true;
  PATCH_SEARCH    : true;
  SPACE_INTERNAL  : true;
  -- Set to true to take the record one rank below from the search of B.
  PRED_FROM_SEARCH : false;
  -- Set to false to close again when an expiry finds the head at E.
  WAIT_FOR_RELEASE : true;
  -- Set to false to pick an expiry while the probe waits as a request.
  EXPIRY_AFTER_PROBE : true;

type
  slot_t    : 0..NSLOT-1;
  slot_opt  : 0..NSLOT;
  num_t     : 0..LAST+1;
  cnt_t     : 0..LAST;
  held_t    : 0..LAST*NSLOT;
  kind_t    : enum { K_PACKET, K_PROBE, K_EXPIRY };
  src_t     : enum { SRC_A, SRC_B, SRC_ANSWER };
  action_t  : enum { A_NONE, A_FORWARD, A_DROP, A_HOLD, A_OVERFLOW,
                     A_RELEASE, A_RETIRE, A_CLOSE };
  packet_t  : 0..4;

  record_t : record
    valid : boolean;
    seq   : num_t;
    cnt   : cnt_t;
    rank  : 0..NSLOT-1;
  end;

  -- per-channel loop state and hold records, as read and written; head
  -- and next are the slots that the loop state keeps
  view_t : record
    E           : num_t;
    R           : num_t;
    announced   : num_t;
    window      : boolean;
    expired     : boolean;
    held_msgs   : held_t;
    held        : array [slot_t] of record_t;
    head_slot   : slot_opt;
    next_slot   : slot_opt;
  end;

  event_t : record
    kind : kind_t;
    seq  : num_t;
    cnt  : cnt_t;
    src  : src_t;
  end;

  -- an event in flight and its record search, patched as it moves
  stage_t : record
    valid : boolean;
    ev    : event_t;
    dup   : boolean;
    below : 0..NSLOT;
    pred  : slot_opt;
  end;

  outcome_t : record
    action      : action_t;
    slot        : slot_opt;
    dropped     : num_t;
    post_probe  : boolean;
    post_expiry : boolean;
    restart     : boolean;
    first       : boolean;
    old_head    : slot_opt;
    pred        : slot_opt;
  end;

  -- successor link of a new record, written a cycle after W
  link_t : record
    valid : boolean;
    slot  : slot_t;
    first : boolean;
    head  : slot_opt;
    pred  : slot_opt;
  end;

  -- a decision between C and its write-back
  write_t : record
    valid : boolean;
    ev    : event_t;
    out   : outcome_t;
    view  : view_t;
  end;

var
  live        : view_t;
  ref         : view_t;
  snap_m      : view_t;
  snap_k      : view_t;
  snap_c      : view_t;
  snap_own    : view_t;
  stage_a     : stage_t;
  stage_b     : stage_t;
  stage_m     : stage_t;
  stage_k     : stage_t;
  stage_c     : stage_t;
  stage_w     : write_t;
  queue       : array [0..QMAX-1] of kind_t;
  queued      : 0..QMAX;
  exp_pending : boolean;
  exp_pick    : boolean;
  exp_req     : boolean;
  exp_clear   : boolean;
  busy        : array [slot_t] of boolean;
  verdict     : array [slot_t] of boolean;
  offer       : slot_opt;
  waiting     : boolean;
  waiting_pkt : packet_t;
  sent        : array [packet_t] of 0..COPIES;
  succ        : array [slot_t] of slot_opt;
  link        : link_t;
  probe_req   : boolean;
  probe_pending : boolean;
  probe_clear : boolean;
  desc_closed : boolean;

-- descriptors: four packets and one answer that spans the first two
function packet(p : packet_t) : event_t;
var e : event_t;
begin
  e.kind := K_PACKET;
  if p = 4 then
    e.seq := 1; e.cnt := 2; e.src := SRC_ANSWER;
  else
    e.seq := p + 1; e.cnt := 1; e.src := SRC_A;
  endif;
  return e;
end;

-- Packets 1 to 3 come on both feeds, packet 4 on one, and the server
-- answers once, which keeps the run under five minutes.
function copies(p : packet_t) : 0..COPIES;
begin
  if p <= 2 then return COPIES; else return 1; endif;
end;

function internal(k : kind_t) : event_t;
var e : event_t;
begin
  e.kind := k;
  e.seq := 0;
  e.cnt := 0;
  e.src := SRC_A;
  return e;
end;

function max_num(a : num_t; b : num_t) : num_t;
begin
  if a > b then return a; else return b; endif;
end;

function held_count(v : view_t) : 0..NSLOT;
var n : 0..NSLOT;
begin
  n := 0;
  for s : slot_t do if v.held[s].valid then n := n + 1; endif; endfor;
  return n;
end;

function head(v : view_t) : slot_opt;
var h : slot_opt;
begin
  h := NSLOT;
  for s : slot_t do
    if v.held[s].valid & v.held[s].rank = 0 then h := s; endif;
  endfor;
  return h;
end;

function ranked(v : view_t; r : 0..NSLOT) : slot_opt;
var f : slot_opt;
begin
  f := NSLOT;
  for s : slot_t do
    if v.held[s].valid & v.held[s].rank = r then f := s; endif;
  endfor;
  return f;
end;

-- head and next as the ranks give them, with no slot for a missing one
procedure rank_ends(var v : view_t);
begin
  v.head_slot := ranked(v, 0);
  v.next_slot := ranked(v, 1);
end;

function lowest_free() : slot_opt;
var f : slot_opt;
begin
  f := NSLOT;
  for s : slot_t do
    if f = NSLOT & !busy[s] then f := s; endif;
  endfor;
  return f;
end;

-- record search of stage B: a record at S, and the records below S
procedure search(v : view_t; S : num_t; var dup : boolean; var below : 0..NSLOT);
begin
  dup := false;
  below := 0;
  for t : slot_t do
    if v.held[t].valid then
      if v.held[t].seq = S then dup := true; endif;
      if v.held[t].seq < S then below := below + 1; endif;
    endif;
  endfor;
end;

-- Rank bookkeeping of the hold records, as stage W does it. The new record
-- takes the count of records below it, and every record at or above that
-- rank moves up.
procedure insert(var v : view_t; s : slot_t; S : num_t; C : cnt_t; below : 0..NSLOT);
begin
  for t : slot_t do
    if v.held[t].valid & v.held[t].rank >= below then
      v.held[t].rank := v.held[t].rank + 1;
    endif;
  endfor;
  v.held[s].valid := true;
  v.held[s].seq := S;
  v.held[s].cnt := C;
  v.held[s].rank := below;
  v.held_msgs := v.held_msgs + C;
end;

procedure remove(var v : view_t; s : slot_t);
begin
  for t : slot_t do
    if v.held[t].valid & v.held[t].rank > v.held[s].rank then
      v.held[t].rank := v.held[t].rank - 1;
    endif;
  endfor;
  v.held_msgs := v.held_msgs - v.held[s].cnt;
  v.held[s].valid := false;
  undefine v.held[s].seq;
  undefine v.held[s].cnt;
  undefine v.held[s].rank;
end;

procedure open_gap(var v : view_t; X : num_t; var o : outcome_t);
begin
  if X > v.R then v.R := X; endif;
  if !v.window then
    v.window := true;
    v.expired := false;
    o.restart := true;
  endif;
end;

procedure settle(var v : view_t; advanced : boolean; var o : outcome_t);
begin
  if held_count(v) = 0 & v.announced <= v.E then
    if v.window then o.restart := true; endif;
    v.window := false;
    v.expired := false;
    v.announced := 0;
  elsif v.window & advanced then
    v.expired := false;
    o.restart := true;
  endif;
end;

procedure advance(var v : view_t; X : num_t; var o : outcome_t);
begin
  v.E := X;
  v.R := max_num(v.R, X);
  o.post_probe := held_count(v) > 0;
  settle(v, true, o);
end;

-- Drop the head from the loop state: with linked, next becomes the head and
-- the successor of next, read in C, becomes next. The reference takes both
-- from the ranks.
procedure drop_head(var v : view_t; h : slot_t; linked : boolean; third : slot_opt);
begin
  remove(v, h);
  if linked then
    v.head_slot := v.next_slot;
    if held_count(v) >= 2 then v.next_slot := third; else v.next_slot := NSLOT; endif;
  else
    rank_ends(v);
  endif;
end;

-- One decision, rows of the specification, written from the view it read.
-- Rows 8 and 9 take the record search from the caller. With linked, the
-- head is the slot that the loop state keeps, as in the RTL.
procedure decide(var v : view_t; e : event_t; free : slot_opt; dup : boolean;
                 below : 0..NSLOT; linked : boolean; third : slot_opt; var o : outcome_t);
var h : slot_opt; fin : num_t; target : num_t;
begin
  o.action := A_NONE;
  o.slot := NSLOT;
  undefine o.dropped;
  o.post_probe := false;
  o.post_expiry := false;
  o.restart := false;
  o.first := false;
  o.old_head := v.head_slot;

  switch e.kind
  case K_PACKET:
    if e.seq = v.E then
      o.action := A_FORWARD;
      advance(v, e.seq + e.cnt, o);
    elsif e.seq + e.cnt <= v.E then
      o.action := A_DROP;
    elsif e.seq < v.E then
      o.action := A_DROP;
      v.announced := max_num(v.announced, e.seq + e.cnt);
      open_gap(v, e.seq + e.cnt, o);
    else
      if dup then
        o.action := A_DROP;
      elsif free != NSLOT then
        o.action := A_HOLD;
        o.slot := free;
        o.first := below = 0;
        insert(v, free, e.seq, e.cnt, below);
        if !linked then
          rank_ends(v);
        elsif below = 0 then
          if held_count(v) >= 2 then v.next_slot := v.head_slot; else v.next_slot := NSLOT; endif;
          v.head_slot := free;
        elsif below = 1 then
          v.next_slot := free;
        endif;
        open_gap(v, e.seq, o);
        v.R := max_num(v.R, e.seq + e.cnt);
        o.post_expiry := v.held_msgs > LIMIT;
      else
        o.action := A_OVERFLOW;
        v.announced := max_num(v.announced, e.seq + e.cnt);
        open_gap(v, e.seq + e.cnt, o);
      endif;
    endif;

  case K_PROBE:
    if linked then h := v.head_slot; else h := head(v); endif;
    if h != NSLOT then
      if v.held[h].seq < v.E then
        o.action := A_RETIRE;
        o.slot := h;
        o.dropped := v.held[h].seq;
        fin := v.held[h].seq + v.held[h].cnt;
        drop_head(v, h, linked, third);
        if fin > v.E then
          v.announced := max_num(v.announced, fin);
          open_gap(v, fin, o);
        endif;
        o.post_probe := held_count(v) > 0;
        settle(v, false, o);
      elsif v.held[h].seq = v.E then
        o.action := A_RELEASE;
        o.slot := h;
        o.dropped := v.held[h].seq;
        fin := v.held[h].seq + v.held[h].cnt;
        drop_head(v, h, linked, third);
        advance(v, fin, o);
      endif;
    endif;

  case K_EXPIRY:
    if v.window & (v.expired | v.held_msgs > LIMIT) then
      if linked then h := v.head_slot; else h := head(v); endif;
      if h != NSLOT & v.held[h].seq < v.E then
        o.action := A_RETIRE;
        o.slot := h;
        o.dropped := v.held[h].seq;
        fin := v.held[h].seq + v.held[h].cnt;
        drop_head(v, h, linked, third);
        if fin > v.E then
          v.announced := max_num(v.announced, fin);
          open_gap(v, fin, o);
        endif;
        o.post_probe := held_count(v) > 0;
        o.post_expiry := true;
        settle(v, false, o);
      elsif h != NSLOT & v.held[h].seq = v.E & WAIT_FOR_RELEASE then
        -- expire again behind the release probe
        o.post_expiry := true;
      else
        o.action := A_CLOSE;
        if h != NSLOT then target := v.held[h].seq; else target := v.announced; endif;
        if target < v.E then error "window closure moves E backward"; endif;
        if target = v.E then error "window closure loses nothing"; endif;
        if v.announced <= target then v.announced := 0; endif;
        advance(v, target, o);
      endif;
    endif;
  endswitch;
end;

procedure post(k : kind_t);
begin
  assert queued < QMAX "internal event queue overflow";
  queue[queued] := k;
  queued := queued + 1;
end;

procedure pop();
begin
  for i := 0 to QMAX-2 do
    if i + 1 < queued then queue[i] := queue[i+1]; endif;
  endfor;
  queued := queued - 1;
  undefine queue[queued];
end;

procedure clear_stage(var st : stage_t);
begin
  st.valid := false;
  undefine st.ev;
  undefine st.dup;
  undefine st.below;
  undefine st.pred;
end;

-- the record just below S among those that the search sees
function lower_slot(v : view_t; S : num_t) : slot_opt;
var f : slot_opt;
begin
  f := NSLOT;
  for t : slot_t do
    if v.held[t].valid & v.held[t].seq < S then
      if f = NSLOT then f := t;
      elsif v.held[t].seq > v.held[f].seq then f := t;
      endif;
    endif;
  endfor;
  return f;
end;

-- Correct a search in flight for the record that this cycle's write-back
-- adds or removes, which the search did not see.
procedure patch(var st : stage_t; w : write_t);
begin
  if st.valid & st.ev.kind = K_PACKET & w.valid then
    switch w.out.action
    case A_HOLD:
      if w.ev.seq = st.ev.seq then st.dup := true; endif;
      if w.ev.seq < st.ev.seq then st.below := st.below + 1; endif;
    case A_RELEASE, A_RETIRE:
      if w.out.dropped = st.ev.seq then st.dup := false; endif;
      if w.out.dropped < st.ev.seq then st.below := st.below - 1; endif;
    endswitch;
  endif;
end;

procedure clear_write(var st : write_t);
begin
  st.valid := false;
  undefine st.ev;
  undefine st.out;
  undefine st.view;
end;

startstate
begin
  live.E := 1;
  live.R := 1;
  live.announced := 0;
  live.window := false;
  live.expired := false;
  live.held_msgs := 0;
  live.head_slot := NSLOT;
  live.next_slot := NSLOT;
  for s : slot_t do
    live.held[s].valid := false;
    undefine live.held[s].seq;
    undefine live.held[s].cnt;
    undefine live.held[s].rank;
    busy[s] := false;
    verdict[s] := false;
    succ[s] := NSLOT;
  endfor;
  link.valid := false;
  undefine link.slot;
  undefine link.first;
  undefine link.head;
  undefine link.pred;
  probe_req := false;
  probe_pending := false;
  probe_clear := false;
  desc_closed := false;
  ref := live;
  undefine snap_m;
  undefine snap_k;
  undefine snap_c;
  undefine snap_own;
  clear_stage(stage_a);
  clear_stage(stage_b);
  clear_stage(stage_m);
  clear_stage(stage_k);
  clear_stage(stage_c);
  clear_write(stage_w);
  undefine queue;
  queued := 0;
  exp_pending := false;
  exp_pick := false;
  exp_req := false;
  exp_clear := false;
  offer := 0;
  waiting := false;
  undefine waiting_pkt;
  for p : packet_t do sent[p] := 0; endfor;
end;

-- One clock cycle. The environment chooses a new descriptor (or none),
-- whether time passes the window threshold, and which slot the replicator
-- frees or takes on port 1. A tick in the cycle of a write-back that
-- restarts the window stands for a time threshold of zero.
ruleset arrive : 0..4; tick : boolean; freeing : slot_opt do
  rule "cycle"
    (arrive = 4 | (!waiting & sent[arrive] < copies(arrive))) &
    (tick -> ((live.window & !live.expired) | (stage_w.valid & stage_w.out.restart))) &
    (freeing != NSLOT -> (busy[freeing] & verdict[freeing]))
  ==>
  var o : outcome_t; r : outcome_t; work : view_t; read : view_t;
      decided : boolean; ce : event_t; taken : slot_opt; other : slot_opt;
      wo : outcome_t; saved : boolean; w_posted : boolean; written : write_t;
      ref_dup : boolean; ref_below : 0..NSLOT; expired_before : boolean;
      ahead : boolean; ahead_two : boolean; third : slot_opt;
      link_succ : slot_opt; next_link : link_t; queued_before : 0..QMAX;
      took_desc : boolean;
  begin
    queued_before := queued;

    -- the link stage reads the successor of the record below before this
    -- cycle's write
    if link.valid then
      if link.first then
        link_succ := link.head;
      elsif link.pred = NSLOT then
        error "new record linked after no record";
      else
        link_succ := succ[link.pred];
      endif;
    else
      link_succ := NSLOT;
    endif;

    -- stage B reads the state and searches the records committed at the
    -- start of the cycle
    read := live;
    if stage_b.valid & stage_b.ev.kind = K_PACKET then
      search(read, stage_b.ev.seq, stage_b.dup, stage_b.below);
      if PRED_FROM_SEARCH then stage_b.pred := lower_slot(read, stage_b.ev.seq); endif;
    endif;

    -- descriptor from the classifier
    if arrive != 4 then
      waiting := true;
      waiting_pkt := arrive;
      sent[arrive] := sent[arrive] + 1;
    endif;

    -- write back in stage W the decision that C made last cycle
    expired_before := live.expired;
    written := stage_w;
    w_posted := false;
    next_link.valid := false;
    undefine next_link.slot;
    undefine next_link.first;
    undefine next_link.head;
    undefine next_link.pred;
    if stage_w.valid then
      wo := stage_w.out;
      switch wo.action
      case A_RELEASE, A_RETIRE:
        if !busy[wo.slot] | verdict[wo.slot] then error "slot released twice"; endif;
        if !live.held[wo.slot].valid then error "release of a slot with no record"; endif;
        verdict[wo.slot] := true;
      endswitch;

      -- the expired bit is written only by a restart or closure, which
      -- clears it
      saved := live.expired;
      live := stage_w.view;
      live.expired := saved & !wo.restart;
      if live != ref then error "pipeline state differs from the atomic reference"; endif;

      -- W finds the record one rank below a new one from the ranks as they
      -- stand now, and the link stage writes both links next cycle
      if wo.action = A_HOLD then
        next_link.valid := true;
        next_link.slot := wo.slot;
        next_link.first := wo.first;
        if wo.first then
          next_link.head := wo.old_head;
          next_link.pred := NSLOT;
        else
          next_link.head := NSLOT;
          if PRED_FROM_SEARCH then
            next_link.pred := wo.pred;
          else
            next_link.pred := ranked(live, live.held[wo.slot].rank - 1);
          endif;
        endif;
      endif;

      -- A probe goes into the queue when there is room, else it waits as
      -- the channel's probe request. An expiry goes to the arbiter.
      if wo.post_probe then
        if queued < QMAX - 1 then
          post(K_PROBE);
          w_posted := true;
        else
          probe_req := true;
        endif;
      endif;
      if wo.post_expiry then exp_req := true; endif;
      if !live.window then exp_req := false; endif;
    endif;

    -- every search in flight takes the record that W adds or removes now
    if PATCH_SEARCH then
      patch(stage_b, written);
      patch(stage_m, written);
      patch(stage_k, written);
      patch(stage_c, written);
    endif;

    -- Decide in stage C and compare with the atomic reference. A packet
    -- takes the state that W writes back in this cycle, the decision of the
    -- event directly ahead, because K compared it with every value that
    -- decision can leave. An internal event decides on the state that K
    -- loaded, without the two decisions made since, so it must not follow
    -- an event of its channel at a distance of one or two.
    decided := stage_c.valid;
    taken := NSLOT;
    if decided then
      ce := stage_c.ev;
      if ce.kind != K_PACKET then
        work := snap_own;
      elsif written.valid & FORWARD_STATE then
        work := written.view;
      else
        work := snap_c;
      endif;

      -- the expired bit is read as it stands at decision, because the
      -- deadline compare sets it outside the loop
      work.expired := expired_before;

      -- A drop reads the successor of next in C, which a link still being
      -- written would make stale.
      if ce.kind != K_PACKET & link.valid then
        error "internal event reads a successor before its link is written";
      endif;
      if work.next_slot != NSLOT then third := succ[work.next_slot]; else third := NSLOT; endif;
      decide(work, ce, offer, stage_c.dup, stage_c.below, true, third, o);
      if PRED_FROM_SEARCH & o.action = A_HOLD then o.pred := stage_c.pred; else undefine o.pred; endif;
      if ce.kind = K_PACKET then
        search(ref, ce.seq, ref_dup, ref_below);
      else
        ref_dup := false;
        ref_below := 0;
      endif;
      decide(ref, ce, offer, ref_dup, ref_below, false, NSLOT, r);
      if o.action != r.action | o.slot != r.slot then
        error "pipeline decision differs from the atomic reference";
      endif;

      -- the slot is taken in the cycle of the decision
      if o.action = A_HOLD then
        if busy[o.slot] then error "slot allocated twice"; endif;
        busy[o.slot] := true;
        verdict[o.slot] := false;
        taken := o.slot;
      endif;
    endif;

    -- The deadline compare sets the bit in every open window. W overwrites
    -- it for a window that C restarts in this cycle, so the reference
    -- ignores that tick.
    if tick then
      if live.window then live.expired := true; endif;
      if ref.window & !(decided & o.restart) then ref.expired := true; endif;
    endif;

    -- The arbiter posts what it picked in the cycle before, when W posts
    -- nothing and the queue has room, an expiry ahead of a probe request.
    -- A probe request waits while a probe is queued, and an expiry is not
    -- picked while a probe request waits.
    if exp_pick then
      if !w_posted & queued < QMAX - 1 then
        exp_pick := false;
        exp_pending := true;
        exp_req := false;
        post(K_EXPIRY);
      endif;
    elsif live.window & (live.expired | exp_req) & !exp_pending &
          !(probe_req & EXPIRY_AFTER_PROBE) then
      exp_pick := true;
    elsif probe_req & !probe_pending & !w_posted & queued < QMAX - 1 then
      probe_req := false;
      probe_pending := true;
      post(K_PROBE);
    endif;

    -- an expiry or probe taken into stage A last cycle clears its pending
    -- bit now
    if exp_clear then
      exp_pending := false;
      exp_clear := false;
    endif;
    if probe_clear then
      probe_pending := false;
      probe_clear := false;
    endif;

    -- Advance the pipeline, which never stalls. Each stage takes the state
    -- that W writes back in this cycle, which the state it carries lacks.
    if decided then
      stage_w.valid := true;
      stage_w.ev := ce;
      stage_w.out := o;
      stage_w.view := work;
      undefine stage_w.view.expired;
    else
      clear_write(stage_w);
    endif;
    stage_c := stage_k;
    if stage_k.valid then
      if written.valid & FORWARD_STATE then snap_c := written.view; else snap_c := snap_k; endif;
      undefine snap_c.expired;
      snap_own := snap_k;
      undefine snap_own.expired;
    else
      undefine snap_c;
      undefine snap_own;
    endif;
    stage_k := stage_m;
    if stage_m.valid then
      if written.valid & FORWARD_STATE then snap_k := written.view; else snap_k := snap_m; endif;
      undefine snap_k.expired;
    else
      undefine snap_k;
    endif;
    stage_m := stage_b;
    if stage_b.valid then
      if written.valid & FORWARD_STATE then snap_m := written.view; else snap_m := read; endif;
      undefine snap_m.expired;
    else
      undefine snap_m;
    endif;
    ahead := stage_a.valid;
    ahead_two := stage_b.valid;
    stage_b := stage_a;
    clear_stage(stage_a);

    -- Descriptors go first, but a descriptor taken while an internal event
    -- waited closes the next cycle to descriptors. An internal event waits
    -- while either of the two events taken before it carries its channel.
    took_desc := false;
    if waiting & !desc_closed then
      stage_a.valid := true;
      stage_a.ev := packet(waiting_pkt);
      waiting := false;
      undefine waiting_pkt;
      took_desc := true;
    elsif queued > 0 & !(SPACE_INTERNAL & (ahead | ahead_two)) then
      stage_a.valid := true;
      stage_a.ev := internal(queue[0]);
      if queue[0] = K_EXPIRY then exp_clear := true; endif;
      if queue[0] = K_PROBE then probe_clear := true; endif;
      pop();
    endif;
    desc_closed := took_desc & queued_before > 0;

    -- replicator frees a slot or takes one on port 1
    if freeing != NSLOT then
      busy[freeing] := false;
      verdict[freeing] := false;
    endif;

    -- the pool offers port 0 the lowest free slot from next cycle
    offer := lowest_free();

    -- write the links of last cycle's hold, and clear those of dropped
    -- records
    if link.valid then
      succ[link.slot] := link_succ;
      if !link.first then succ[link.pred] := link.slot; endif;
    endif;
    for s : slot_t do
      if !live.held[s].valid then succ[s] := NSLOT; endif;
    endfor;
    link := next_link;
  end;
end;

invariant "successor links follow sequence order"
  !link.valid ->
    forall s : slot_t do
      (live.held[s].valid & live.held[s].rank + 1 < held_count(live)) ->
        succ[s] = ranked(live, live.held[s].rank + 1)
    end;

invariant "ranks follow sequence order"
  forall s : slot_t do forall t : slot_t do
    (live.held[s].valid & live.held[t].valid & s != t) ->
      (live.held[s].seq != live.held[t].seq &
       ((live.held[s].seq < live.held[t].seq) = (live.held[s].rank < live.held[t].rank)))
  end end;

invariant "a held record owns its slot"
  forall s : slot_t do live.held[s].valid -> (busy[s] & !verdict[s]) end;

invariant "an expired window has its expiry on the way"
  (live.window & live.expired) ->
    (((probe_req | exists i : 0..QMAX-1 do i < queued & queue[i] = K_PROBE end) &
      EXPIRY_AFTER_PROBE) |
     exp_pending | exp_pick | (stage_a.valid & stage_a.ev.kind = K_EXPIRY) |
     (stage_b.valid & stage_b.ev.kind = K_EXPIRY) |
     (stage_m.valid & stage_m.ev.kind = K_EXPIRY) |
     (stage_k.valid & stage_k.ev.kind = K_EXPIRY) |
     (stage_c.valid & stage_c.ev.kind = K_EXPIRY) |
     (stage_w.valid & stage_w.ev.kind = K_EXPIRY));

-- merge unit, cycle level
-- One control event a cycle in a fixed priority. The lane start decision
-- reads the state registers and writes them at the edge. Drain, staged pass
-- and discards come last and use compare flags registered a cycle earlier.
-- Drains wait for a cycle with no event, so the flags match the state.

const
  NSEQ: 8;
  HALF: 4;
  PARK: 2;
  AHEAD_MAX: 2;
  BEHIND_MAX: 1;

type
  seq_t: 0..NSEQ-1;
  live_t: 0..1;
  slot_t: 0..PARK-1;
  count_t: 0..PARK;

  lane_state_t: enum { L_IDLE, L_PASS, L_PARK, L_DROP, L_DROP_HOLE };
  replay_state_t: enum { R_IDLE, R_STAGE, R_DROP };
  pass_kind_t: enum { P_NONE, P_LANE, P_PARK, P_STAGE, P_ABORT };
  beat_t: enum { B_NONE, B_SOP, B_DATA, B_END };

  lane_t: record
    state: lane_state_t;
    seq: seq_t;
    slot: slot_t;
  end;

  entry_t: record
    valid: boolean;
    seq: seq_t;
    standby: boolean;
    complete: boolean;
    writer: live_t;
  end;

  stage_t: record
    valid: boolean;
    seq: seq_t;
    complete: boolean;
  end;

  head_t: record
    beat: beat_t;
    seq: seq_t;
    good: boolean;
  end;

var
  -- feeds and the lane input registers
  feed_next: array [live_t] of seq_t;
  feed_open: array [live_t] of boolean;
  head: array [live_t] of head_t;
  reset_pending: array [live_t] of boolean;
  replay_open: boolean;
  resync_pending: boolean;
  abandon_pending: boolean;

  -- merge state
  lane: array [live_t] of lane_t;
  replay_state: replay_state_t;
  next_seq: seq_t;
  next_seq_set: boolean;
  pass_kind: pass_kind_t;
  pass_seq: seq_t;
  pass_lane: live_t;
  pass_slot: slot_t;
  pass_first: boolean;
  pass_skip: boolean;
  skip_pending: boolean;
  park: array [slot_t] of entry_t;
  run_count: count_t;
  park_head: seq_t;
  park_next: seq_t;
  second_hole: boolean;
  stage: stage_t;

  -- registered compares
  fresh: boolean;
  stage_fresh: boolean;
  stage_fresh_keep: boolean;
  park_behind: array [slot_t] of boolean;
  park_equal: array [slot_t] of boolean;
  park_new: array [slot_t] of boolean;
  stage_behind: boolean;
  stage_equal: boolean;
  stage_ahead: boolean;

  -- observer
  last_good: seq_t;
  last_good_set: boolean;
  progress: boolean;

function inc(s: seq_t): seq_t;
begin
  return (s + 1) % NSEQ;
end;

function dist(s: seq_t; x: seq_t): seq_t;
begin
  return (s + NSEQ - x) % NSEQ;
end;

function behind(s: seq_t; x: seq_t): boolean;
begin
  return dist(s, x) >= HALF;
end;

function ahead(s: seq_t; x: seq_t): boolean;
begin
  return dist(s, x) > 0 & dist(s, x) < HALF;
end;

function floor_seq(): seq_t;
begin
  if pass_kind != P_NONE then
    return pass_seq;
  end;
  return next_seq;
end;

function writer_busy(): boolean;
begin
  for f: live_t do
    if lane[f].state = L_PARK then
      return true;
    end;
  end;
  return false;
end;

function free_slot_exists(): boolean;
begin
  for k: slot_t do
    if !park[k].valid then
      return true;
    end;
  end;
  return false;
end;

function park_match_next(): boolean;
begin
  for k: slot_t do
    if park[k].valid & park[k].seq = next_seq then
      return true;
    end;
  end;
  return false;
end;

-- the run head has ended good, so its number is not a corrupted one
function head_complete(): boolean;
begin
  for k: slot_t do
    if park[k].valid & !park[k].standby & park[k].seq = park_head & park[k].complete then
      return true;
    end;
  end;
  return false;
end;

procedure clear_entry(k: slot_t);
begin
  park[k].valid := false;
  undefine park[k].seq;
  undefine park[k].standby;
  undefine park[k].complete;
  undefine park[k].writer;
end;

procedure clear_lane(f: live_t; state: lane_state_t);
begin
  lane[f].state := state;
  undefine lane[f].seq;
  undefine lane[f].slot;
end;

procedure clear_pass();
begin
  pass_kind := P_NONE;
  undefine pass_seq;
  undefine pass_lane;
  undefine pass_slot;
  undefine pass_first;
  undefine pass_skip;
end;

procedure run_empty_check();
begin
  if run_count = 0 then
    undefine park_head;
    undefine park_next;
    second_hole := false;
  end;
end;

-- a run entry leaves the queue (drained, discarded or ended bad)
procedure remove_entry(k: slot_t);
begin
  if !park[k].standby then
    run_count := run_count - 1;
    if park[k].seq = park_head then
      park_head := inc(park_head);
    end;
    if !park[k].complete then
      park_next := park[k].seq;
    end;
  end;
  clear_entry(k);
  run_empty_check();
end;

procedure empty_park();
begin
  for k: slot_t do
    if park[k].valid & !park[k].complete then
      clear_lane(park[k].writer, L_DROP);
    end;
    clear_entry(k);
  end;
  run_count := 0;
  run_empty_check();
end;

procedure unset_next();
begin
  next_seq_set := false;
  undefine next_seq;
  skip_pending := false;
end;

procedure start_pass(kind: pass_kind_t; s: seq_t);
begin
  pass_kind := kind;
  pass_seq := s;
  pass_first := false;
  pass_skip := skip_pending;
  next_seq := inc(s);
end;

-- the packet being passed ends good
procedure pass_good();
begin
  if last_good_set then
    if pass_skip then
      -- a skip moves at most four numbers here, so four ahead is still ahead
      assert dist(pass_seq, last_good) >= 1 & dist(pass_seq, last_good) <= HALF
        "order: skipped packet not ahead";
    else
      assert pass_seq = inc(last_good) "order: good packet out of sequence";
    end;
  end;
  last_good := pass_seq;
  last_good_set := true;
  skip_pending := false;
  progress := true;
  clear_pass();
end;

-- the packet being passed ends bad or aborted
procedure pass_bad();
begin
  if !next_seq_set then
  elsif pass_first then
    unset_next();
    empty_park();
  else
    next_seq := pass_seq;
  end;
  clear_pass();
end;


procedure clear_stage();
begin
  stage.valid := false;
  undefine stage.seq;
  undefine stage.complete;
  stage_fresh := false;
end;

procedure clear_head(f: live_t);
begin
  head[f].beat := B_NONE;
  undefine head[f].seq;
  undefine head[f].good;
end;

procedure abort_pass();
begin
  if pass_kind != P_NONE then
    pass_kind := P_ABORT;
    undefine pass_lane;
    undefine pass_slot;
  end;
end;

procedure resync();
begin
  abort_pass();
  empty_park();
  for f: live_t do
    if lane[f].state != L_IDLE then
      clear_lane(f, L_DROP);
    end;
  end;
  if replay_state = R_STAGE then
    replay_state := R_DROP;
  end;
  clear_stage();
  unset_next();
  last_good_set := false;
  undefine last_good;
end;

procedure lane_reset(f: live_t);
var k: slot_t;
begin
  switch lane[f].state
  case L_PASS:
    abort_pass();
  case L_PARK:
    k := lane[f].slot;
    if pass_kind = P_PARK & pass_slot = k then
      abort_pass();
    end;
    remove_entry(k);
  else
  end;
  clear_lane(f, L_IDLE);
end;

-- the park writer sees its lane end
procedure park_end(f: live_t; good: boolean);
var k: slot_t;
begin
  k := lane[f].slot;
  if !park[k].valid | park[k].complete | park[k].writer != f then
    error "park end for an entry the lane does not write";
  end;
  if good then
    park[k].complete := true;
  else
    if pass_kind = P_PARK & pass_slot = k then
      abort_pass();
    end;
    remove_entry(k);
  end;
  clear_lane(f, L_IDLE);
end;

function pass_end_ready(): boolean;
begin
  switch pass_kind
  case P_LANE:
    return head[pass_lane].beat = B_END;
  case P_PARK:
    return park[pass_slot].complete;
  case P_STAGE:
    return true;
  case P_ABORT:
    return true;
  else
    return false;
  end;
end;

procedure pass_end();
var f: live_t;
var k: slot_t;
begin
  switch pass_kind
  case P_LANE:
    f := pass_lane;
    if head[f].good then
      pass_good();
    else
      pass_bad();
    end;
    clear_head(f);
    clear_lane(f, L_IDLE);
  case P_PARK:
    k := pass_slot;
    pass_good();
    remove_entry(k);
  case P_STAGE:
    pass_good();
    clear_stage();
  case P_ABORT:
    pass_bad();
  else
    error "pass end with nothing passed";
  end;
end;

function any_park_equal(): boolean;
begin
  for k: slot_t do
    if park[k].valid & park_equal[k] then
      return true;
    end;
  end;
  return false;
end;

-- the cutover decision for a live packet start
procedure live_start(f: live_t; s: seq_t);
var floor: seq_t;
var chosen: slot_t;
var found: boolean;
begin
  if lane[f].state != L_IDLE then
    error "start while the lane is busy";
  end;
  lane[f].seq := s;

  if !next_seq_set then
    pass_kind := P_LANE;
    pass_seq := s;
    pass_lane := f;
    pass_first := true;
    pass_skip := false;
    next_seq := inc(s);
    next_seq_set := true;
    lane[f].state := L_PASS;
    return;
  end;

  floor := floor_seq();
  found := false;
  for k: slot_t do
    if !found & !park[k].valid then
      chosen := k;
      found := true;
    end;
  end;

  if behind(s, floor) then
    clear_lane(f, L_DROP);
  elsif s = next_seq & pass_kind = P_NONE then
    start_pass(P_LANE, s);
    pass_lane := f;
    lane[f].state := L_PASS;
  elsif pass_kind != P_NONE & s = pass_seq then
    if !writer_busy() & found then
      park[chosen].valid := true;
      park[chosen].seq := s;
      park[chosen].standby := true;
      park[chosen].complete := false;
      park[chosen].writer := f;
      lane[f].state := L_PARK;
      lane[f].slot := chosen;
    else
      clear_lane(f, L_DROP);
    end;
  elsif second_hole | writer_busy() then
    clear_lane(f, L_DROP);
  elsif run_count = 0 | park_next = next_seq | s = park_next then
    -- a run left only with copies at or behind the floor is ended: its
    -- copies become standbys and this packet starts a new run
    if found then
      if run_count != 0 & park_next = next_seq then
        for k: slot_t do
          if park[k].valid then
            park[k].standby := true;
          end;
        end;
        run_count := 0;
      end;
      if run_count = 0 then
        park_head := s;
      end;
      run_count := run_count + 1;
      park_next := inc(s);
      park[chosen].valid := true;
      park[chosen].seq := s;
      park[chosen].standby := false;
      park[chosen].complete := false;
      park[chosen].writer := f;
      lane[f].state := L_PARK;
      lane[f].slot := chosen;
    else
      clear_lane(f, L_DROP);
    end;
  elsif dist(s, park_head) < dist(park_next, park_head) then
    clear_lane(f, L_DROP);
  elsif ahead(s, park_next) then
    lane[f].state := L_DROP_HOLE;
  else
    -- inside the open gap below the park head
    clear_lane(f, L_DROP);
  end;
end;

-- drain, staged pass and discards, from the registered compares

-- the floor never moves back while an entry is held (a bad end returns
-- next_seq to the number that was the floor), so a behind flag stays true
-- and a discard needs only an entry older than the flag, not a quiet cycle
function park_discard_slot(k: slot_t): boolean;
begin
  return park[k].valid & !park_new[k] & park_behind[k] & !(pass_kind = P_PARK & pass_slot = k);
end;

function park_drain_slot(k: slot_t): boolean;
begin
  return park[k].valid & park_equal[k] & pass_kind = P_NONE & next_seq_set;
end;

function stage_usable(): boolean;
begin
  return stage_fresh & stage.valid & stage.complete & pass_kind != P_STAGE & next_seq_set;
end;

function queue_action_ready(): boolean;
begin
  for k: slot_t do
    if park_discard_slot(k) | (fresh & park_drain_slot(k)) then
      return true;
    end;
  end;
  if fresh & stage_usable() then
    if stage_behind then
      return true;
    end;
    if pass_kind = P_NONE & (stage_equal | stage_ahead) & !any_park_equal() then
      return true;
    end;
  end;
  return false;
end;

procedure queue_action();
var done: boolean;
begin
  done := false;
  for k: slot_t do
    if !done & park_discard_slot(k) then
      if !park[k].complete then
        clear_lane(park[k].writer, L_DROP);
      end;
      remove_entry(k);
      done := true;
    end;
  end;
  for k: slot_t do
    if !done & fresh & park_drain_slot(k) then
      start_pass(P_PARK, park[k].seq);
      pass_slot := k;
      done := true;
    end;
  end;
  if done then
  elsif stage_behind then
    clear_stage();
  elsif stage_equal then
    start_pass(P_STAGE, stage.seq);
  else
    clear_stage();
  end;
end;

startstate
begin
  for f: live_t do
    feed_next[f] := 0;
    feed_open[f] := false;
    reset_pending[f] := false;
    clear_head(f);
    clear_lane(f, L_IDLE);
  end;
  replay_open := false;
  resync_pending := false;
  abandon_pending := false;
  replay_state := R_IDLE;
  for k: slot_t do
    clear_entry(k);
    undefine park_behind[k];
    undefine park_equal[k];
    park_new[k] := false;
  end;
  run_count := 0;
  undefine park_head;
  undefine park_next;
  second_hole := false;
  clear_stage();
  undefine stage_behind;
  undefine stage_equal;
  undefine stage_ahead;
  fresh := false;
  stage_fresh_keep := false;
  clear_pass();
  unset_next();
  undefine last_good;
  last_good_set := false;
  progress := false;
end;

-- one core cycle; space is the output buffer taking a beat this cycle

ruleset space: boolean do
  rule "clock"
    true
  ==>
  var event: boolean;
  var done: boolean;
  var next_park_behind: array [slot_t] of boolean;
  var next_park_equal: array [slot_t] of boolean;
  var next_stage_behind: boolean;
  var next_stage_equal: boolean;
  var next_stage_ahead: boolean;
  var next_stage_fresh: boolean;
  var old_valid: array [slot_t] of boolean;
  var old_seq: array [slot_t] of seq_t;
  begin
    for k: slot_t do
      old_valid[k] := park[k].valid;
      if park[k].valid then
        old_seq[k] := park[k].seq;
      else
        undefine old_seq[k];
      end;
    end;
    progress := false;
    event := true;

    -- compare flags sampled from this cycle's state
    for k: slot_t do
      if park[k].valid & next_seq_set then
        next_park_behind[k] := behind(park[k].seq, floor_seq());
        next_park_equal[k] := park[k].seq = next_seq;
      else
        undefine next_park_behind[k];
        undefine next_park_equal[k];
      end;
    end;
    if stage.valid & next_seq_set then
      next_stage_behind := behind(stage.seq, floor_seq());
      next_stage_equal := stage.seq = next_seq;
      next_stage_ahead := ahead(stage.seq, next_seq);
    else
      undefine next_stage_behind;
      undefine next_stage_equal;
      undefine next_stage_ahead;
    end;
    next_stage_fresh := true;

    -- beats that need no event
    for f: live_t do
      if head[f].beat = B_DATA & lane[f].state != L_IDLE
         & (lane[f].state != L_PASS | space) then
        clear_head(f);
      elsif head[f].beat != B_NONE & head[f].beat != B_SOP & lane[f].state = L_IDLE then
        error "data or end beat with the lane idle";
      elsif head[f].beat = B_END & lane[f].state = L_DROP then
        clear_head(f);
        clear_lane(f, L_IDLE);
      elsif head[f].beat = B_END & lane[f].state = L_DROP_HOLE
            & !(head[f].good & run_count > 0) then
        clear_head(f);
        clear_lane(f, L_IDLE);
      end;
    end;

    -- control event, one a cycle
    if resync_pending then
      resync_pending := false;
      resync();
    elsif reset_pending[0] | reset_pending[1] then
      if reset_pending[0] then
        reset_pending[0] := false;
        lane_reset(0);
      else
        reset_pending[1] := false;
        lane_reset(1);
      end;
    elsif pass_kind != P_NONE & pass_end_ready() & space then
      pass_end();
    elsif lane[0].state = L_PARK & head[0].beat = B_END then
      park_end(0, head[0].good);
      clear_head(0);
    elsif lane[1].state = L_PARK & head[1].beat = B_END then
      park_end(1, head[1].good);
      clear_head(1);
    elsif lane[0].state = L_DROP_HOLE & head[0].beat = B_END then
      second_hole := true;
      clear_head(0);
      clear_lane(0, L_IDLE);
    elsif lane[1].state = L_DROP_HOLE & head[1].beat = B_END then
      second_hole := true;
      clear_head(1);
      clear_lane(1, L_IDLE);
    elsif abandon_pending then
      abandon_pending := false;
      if next_seq_set & pass_kind = P_NONE & run_count > 0
         & ahead(park_head, next_seq) & head_complete() then
        next_seq := park_head;
        skip_pending := true;
      end;
    elsif head[0].beat = B_SOP & lane[0].state = L_IDLE
          & (next_seq_set | pass_kind = P_NONE) & space then
      live_start(0, head[0].seq);
      clear_head(0);
    elsif head[1].beat = B_SOP & lane[1].state = L_IDLE
          & (next_seq_set | pass_kind = P_NONE) & space then
      live_start(1, head[1].seq);
      clear_head(1);
    elsif queue_action_ready() then
      queue_action();
    else
      event := false;
    end;

    -- register the compares
    for k: slot_t do
      park_new[k] := park[k].valid & (!old_valid[k] | old_seq[k] != park[k].seq);
      if isundefined(next_park_behind[k]) then
        undefine park_behind[k];
        undefine park_equal[k];
      else
        park_behind[k] := next_park_behind[k];
        park_equal[k] := next_park_equal[k];
      end;
    end;
    if isundefined(next_stage_behind) then
      undefine stage_behind;
      undefine stage_equal;
      undefine stage_ahead;
    else
      stage_behind := next_stage_behind;
      stage_equal := next_stage_equal;
      stage_ahead := next_stage_ahead;
    end;
    fresh := !event;
    stage_fresh := !event & next_stage_fresh & stage_fresh_keep;
    stage_fresh_keep := true;
  end;
end;

-- live feeds: beats go into the lane input register when it is empty and
-- after a cycle without a control event (a packet is at least eight words at
-- under 0.36 words a cycle, so a lane gives at most two events in 22 cycles)

-- a feed stays within two numbers of the other feed, so that a start still
-- waiting in its input register is never read across the scaled wrap

function feeds_close(f: live_t): boolean;
begin
  return dist(feed_next[f], feed_next[1 - f]) <= 1 | behind(feed_next[f], feed_next[1 - f]);
end;

function feed_may_send(f: live_t): boolean;
begin
  if !next_seq_set then
    return feeds_close(f);
  end;
  return feeds_close(f)
         & (dist(feed_next[f], floor_seq()) <= AHEAD_MAX | dist(floor_seq(), feed_next[f]) <= BEHIND_MAX);
end;

function feed_may_skip(f: live_t): boolean;
begin
  if !next_seq_set then
    return feeds_close(f);
  end;
  return feeds_close(f)
         & (dist(feed_next[f], floor_seq()) < AHEAD_MAX | behind(feed_next[f], floor_seq()));
end;

ruleset f: live_t do

  rule "feed start"
    !feed_open[f] & head[f].beat = B_NONE & feed_may_send(f) & fresh
  ==>
  begin
    feed_open[f] := true;
    head[f].beat := B_SOP;
    head[f].seq := feed_next[f];
    feed_next[f] := inc(feed_next[f]);
  end;

  rule "feed loss"
    !feed_open[f] & feed_may_skip(f)
  ==>
  begin
    feed_next[f] := inc(feed_next[f]);
  end;

  ruleset good: boolean do
    rule "feed end"
      feed_open[f] & head[f].beat = B_NONE & fresh
    ==>
    begin
      feed_open[f] := false;
      head[f].beat := B_END;
      head[f].good := good;
    end;
  end;

end;

-- lane reset on lane A only, to keep the state count down

rule "lane reset"
  !reset_pending[0]
==>
begin
  feed_open[0] := false;
  clear_head(0);
  reset_pending[0] := true;
end;

-- one abandon at a time: two in a row can skip four numbers, which the
-- scaled comparison reads as behind
rule "gap abandon command"
  !abandon_pending & !skip_pending
==>
begin
  abandon_pending := true;
end;

-- any number of resynchronize commands: this model has no replay, so with
-- both copies of a number lost only the command gets past it
rule "resynchronize command"
  !resync_pending
==>
begin
  resync_pending := true;
end;

invariant "unset next_seq means an idle merge"
  next_seq_set | ((pass_kind = P_NONE | pass_kind = P_ABORT) & run_count = 0
                  & forall k: slot_t do !park[k].valid endforall);

invariant "one copy passed, next_seq one past it"
  pass_kind = P_NONE | !next_seq_set | next_seq = inc(pass_seq);

invariant "lane pass owns the slot"
  forall f: live_t do
    (lane[f].state = L_PASS) = (pass_kind = P_LANE & pass_lane = f)
  endforall;

invariant "lane pass carries its number"
  pass_kind != P_LANE | lane[pass_lane].seq = pass_seq;

invariant "drain reads a live entry of its number"
  pass_kind != P_PARK | (park[pass_slot].valid & park[pass_slot].seq = pass_seq);

invariant "staged pass reads a good whole packet"
  pass_kind != P_STAGE | (stage.valid & stage.complete & stage.seq = pass_seq);

invariant "one park writer"
  !(lane[0].state = L_PARK & lane[1].state = L_PARK);

invariant "park writer owns its entry"
  forall f: live_t do
    lane[f].state != L_PARK
    | (park[lane[f].slot].valid & !park[lane[f].slot].complete
       & park[lane[f].slot].writer = f & park[lane[f].slot].seq = lane[f].seq)
  endforall;

invariant "incomplete entry has its writer"
  forall k: slot_t do
    !park[k].valid | park[k].complete
    | (lane[park[k].writer].state = L_PARK & lane[park[k].writer].slot = k)
  endforall;

invariant "run entries inside the run"
  forall k: slot_t do
    !park[k].valid | park[k].standby
    | dist(park[k].seq, park_head) < dist(park_next, park_head)
  endforall;

invariant "run count matches"
  run_count = (park[0].valid & !park[0].standby ? 1 : 0)
            + (park[1].valid & !park[1].standby ? 1 : 0);

liveness "next_seq advances"
  progress;

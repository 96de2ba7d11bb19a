-- merge unit, message level
-- sequence numbers modulo 8 with the serial comparison scaled down (behind
-- when the difference is 4 or more), two park descriptors, one staging slot

const
  NSEQ: 8;
  HALF: 4;
  PARK: 2;
  AHEAD_MAX: 2;
  BEHIND_MAX: 2;

type
  seq_t: 0..NSEQ-1;
  live_t: 0..1;
  slot_t: 0..PARK-1;
  count_t: 0..PARK;

  lane_state_t: enum { L_IDLE, L_PASS, L_PARK, L_DROP, L_DROP_HOLE };
  replay_state_t: enum { R_IDLE, R_STAGE, R_DROP };
  pass_kind_t: enum { P_NONE, P_LANE, P_PARK, P_STAGE };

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

var
  -- feeds
  feed_next: array [live_t] of seq_t;
  feed_open: array [live_t] of boolean;
  feed_corrupt: array [live_t] of boolean;
  replay_open: boolean;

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

  -- observer
  resync_done: boolean;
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
  if pass_first then
    unset_next();
    empty_park();
  else
    next_seq := pass_seq;
  end;
  clear_pass();
end;

procedure step();
begin
  progress := false;
end;

-- entries behind the floor are discarded at once, as the unit does within a
-- few cycles; left to wait, the scaled numbers would wrap round to ahead
procedure settle();
begin
  if next_seq_set then
    for k: slot_t do
      if park[k].valid & behind(park[k].seq, floor_seq())
         & !(pass_kind = P_PARK & pass_slot = k) then
        if !park[k].complete then
          clear_lane(park[k].writer, L_DROP);
        end;
        remove_entry(k);
      end;
    end;
    if stage.valid & stage.complete & pass_kind != P_STAGE
       & behind(stage.seq, floor_seq()) then
      stage.valid := false;
      undefine stage.seq;
      undefine stage.complete;
    end;
  end;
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

procedure live_end(f: live_t; good: boolean);
var k: slot_t;
begin
  switch lane[f].state
  case L_PASS:
    if pass_kind != P_LANE | pass_lane != f then
      error "lane passing without the pass slot";
    end;
    if good then
      pass_good();
    else
      pass_bad();
    end;
  case L_PARK:
    k := lane[f].slot;
    if !park[k].valid | park[k].complete | park[k].writer != f then
      error "park end for an entry the lane does not write";
    end;
    if good then
      park[k].complete := true;
    else
      if pass_kind = P_PARK & pass_slot = k then
        pass_bad();
      end;
      remove_entry(k);
    end;
  case L_DROP_HOLE:
    if good & run_count > 0 then
      second_hole := true;
    end;
  case L_DROP:
  else
    error "end while the lane is idle";
  end;
  clear_lane(f, L_IDLE);
end;

procedure live_reset(f: live_t);
var k: slot_t;
begin
  switch lane[f].state
  case L_PASS:
    pass_bad();
  case L_PARK:
    k := lane[f].slot;
    if pass_kind = P_PARK & pass_slot = k then
      pass_bad();
    end;
    remove_entry(k);
  else
  end;
  clear_lane(f, L_IDLE);
end;

procedure resync();
begin
  if pass_kind != P_NONE then
    clear_pass();
  end;
  empty_park();
  for f: live_t do
    if lane[f].state != L_IDLE then
      clear_lane(f, L_DROP);
    end;
  end;
  if replay_state = R_STAGE then
    replay_state := R_DROP;
  end;
  stage.valid := false;
  undefine stage.seq;
  undefine stage.complete;
  unset_next();
  last_good_set := false;
  undefine last_good;
end;

startstate
begin
  for f: live_t do
    feed_next[f] := 0;
    feed_open[f] := false;
    feed_corrupt[f] := false;
    clear_lane(f, L_IDLE);
  end;
  replay_open := false;
  replay_state := R_IDLE;
  for k: slot_t do
    clear_entry(k);
  end;
  run_count := 0;
  undefine park_head;
  undefine park_next;
  second_hole := false;
  stage.valid := false;
  undefine stage.seq;
  undefine stage.complete;
  clear_pass();
  unset_next();
  undefine last_good;
  last_good_set := false;
  progress := false;
  resync_done := false;
end;

-- live feeds: each sends increasing numbers, may lose any, and stays within
-- a few numbers of the floor so that the scaled serial comparison holds

function feed_may_send(f: live_t): boolean;
begin
  if !next_seq_set then
    return true;
  end;
  return dist(feed_next[f], floor_seq()) <= AHEAD_MAX | dist(floor_seq(), feed_next[f]) <= BEHIND_MAX;
end;

function feed_may_skip(f: live_t): boolean;
begin
  if !next_seq_set then
    return true;
  end;
  return dist(feed_next[f], floor_seq()) < AHEAD_MAX | behind(feed_next[f], floor_seq());
end;

ruleset f: live_t do

  rule "feed start"
    !feed_open[f] & feed_may_send(f)
  ==>
  begin
    step();
    feed_open[f] := true;
    feed_corrupt[f] := false;
    live_start(f, feed_next[f]);
    feed_next[f] := inc(feed_next[f]);
    settle();
  end;

  rule "feed loss"
    !feed_open[f] & feed_may_skip(f)
  ==>
  begin
    step();
    feed_next[f] := inc(feed_next[f]);
    settle();
  end;

  rule "feed end good"
    feed_open[f] & !feed_corrupt[f]
  ==>
  begin
    step();
    feed_open[f] := false;
    live_end(f, true);
    settle();
  end;

  rule "feed end bad"
    feed_open[f]
  ==>
  begin
    step();
    feed_open[f] := false;
    feed_corrupt[f] := false;
    live_end(f, false);
    settle();
  end;

end;

-- lane reset on lane A only, to keep the state count down

rule "lane reset"
  true
==>
begin
  step();
  feed_open[0] := false;
  feed_corrupt[0] := false;
  live_reset(0);
  settle();
end;

-- a corrupted sequence field always ends bad (FCS); feed A only, and only
-- numbers at or ahead of the floor (one behind is a plain duplicate), to keep
-- the state count down

ruleset s: seq_t do
  rule "feed start with a corrupted number"
    !feed_open[0] & feed_may_skip(0)
    & (!next_seq_set | dist(s, floor_seq()) <= AHEAD_MAX + 1)
  ==>
  begin
    step();
    feed_open[0] := true;
    feed_corrupt[0] := true;
    live_start(0, s);
    feed_next[0] := inc(feed_next[0]);
    settle();
  end;
end;

-- replay lane: any number near next_seq

ruleset s: seq_t do
  rule "replay start"
    !replay_open & (!next_seq_set | dist(s, floor_seq()) <= AHEAD_MAX | dist(floor_seq(), s) = 1)
  ==>
  begin
    step();
    replay_open := true;
    if replay_state != R_IDLE then
      error "replay start while the replay lane is busy";
    end;
    if stage.valid then
      replay_state := R_DROP;
    else
      replay_state := R_STAGE;
      stage.valid := true;
      stage.seq := s;
      stage.complete := false;
    end;
    settle();
  end;
end;

ruleset good: boolean do
  rule "replay end"
    replay_open
  ==>
  begin
    step();
    replay_open := false;
    switch replay_state
    case R_STAGE:
      if good then
        stage.complete := true;
      else
        stage.valid := false;
        undefine stage.seq;
        undefine stage.complete;
      end;
    case R_DROP:
    else
      error "replay end while the replay lane is idle";
    end;
    replay_state := R_IDLE;
    settle();
  end;
end;

rule "replay lane reset"
  true
==>
begin
  step();
  replay_open := false;
  if replay_state = R_STAGE then
    stage.valid := false;
    undefine stage.seq;
    undefine stage.complete;
  end;
  replay_state := R_IDLE;
  settle();
end;

-- park drain

ruleset k: slot_t do
  rule "drain start"
    next_seq_set & pass_kind = P_NONE & park[k].valid & park[k].seq = next_seq
  ==>
  begin
    step();
    start_pass(P_PARK, park[k].seq);
    pass_slot := k;
    settle();
  end;
end;

rule "drain end"
  pass_kind = P_PARK & park[pass_slot].complete
==>
var k: slot_t;
begin
  step();
  k := pass_slot;
  pass_good();
  remove_entry(k);
  settle();
end;

-- replay staging

rule "stage pass start"
  next_seq_set & pass_kind = P_NONE & stage.valid & stage.complete
  & stage.seq = next_seq & !park_match_next()
==>
begin
  step();
  start_pass(P_STAGE, stage.seq);
  settle();
end;

rule "stage pass end"
  pass_kind = P_STAGE
==>
begin
  step();
  pass_good();
  stage.valid := false;
  undefine stage.seq;
  undefine stage.complete;
  settle();
end;

rule "stage discard ahead"
  next_seq_set & stage.valid & stage.complete & pass_kind = P_NONE
  & ahead(stage.seq, next_seq) & !park_match_next()
==>
begin
  step();
  stage.valid := false;
  undefine stage.seq;
  undefine stage.complete;
  settle();
end;

-- commands

-- one abandon at a time: two in a row can skip four numbers, which the
-- scaled comparison reads as behind
rule "gap abandon"
  next_seq_set & pass_kind = P_NONE & run_count > 0 & ahead(park_head, next_seq)
  & head_complete() & !skip_pending
==>
begin
  step();
  next_seq := park_head;
  skip_pending := true;
  settle();
end;

-- one resynchronize a run: it always leads to a new next_seq, so with more
-- the deadlock check would pass through it from any state
rule "resynchronize"
  !resync_done
==>
begin
  step();
  resync_done := true;
  resync();
  settle();
end;

-- ownership and data

invariant "unset next_seq means an idle merge"
  next_seq_set | (pass_kind = P_NONE & run_count = 0
                  & forall k: slot_t do !park[k].valid endforall);

invariant "one copy passed, next_seq one past it"
  pass_kind = P_NONE | (next_seq_set & next_seq = inc(pass_seq));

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

-- deadlock: with the feeds supplying, a good packet can always be passed

liveness "next_seq advances"
  progress;

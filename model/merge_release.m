-- ============================================================================
-- merge_release.m : merge release and join rules with crossed link bounds
-- ============================================================================

-- Times are absolute here so that order can be checked, and the design's
-- rules use them only modulo WRAP. Every link sends at least one word at each
-- time step while it runs, as a link sends a word every four cycles and a
-- step stands for a quarter of a wrap. Link 0 carries the SYNC lane. Words
-- that a link accepts just before its clock stops cross only after the clock
-- starts again, which is how words held through a stop reach the core.

const
  WRAP    : 4;      -- 2^18 LSB in the design
  HALF    : 2;      -- 2^17 LSB
  STALE   : 3;      -- 3 x 2^16 LSB
  FRESH   : 2;      -- 2^17 LSB, life of a sync reference
  HORIZON : 4;      -- last step at which hits and SYNCs are sent
  DEPTH   : 2;      -- entries of each queue and of the SYNC lane
  TOGGLES : 3;      -- link clock stops and starts, over all links
  LINKS   : 2;
  SOURCES : 3;      -- 0 SYNC lane, 1 anode 0 (link 0), 2 anode 4 (link 1)

type
  time_t   : 0..HORIZON+1;
  offset_t : 0..WRAP-1;
  drift_t  : -(HORIZON+1)..0;
  link_id  : 0..LINKS-1;
  source_t : 0..SOURCES-1;
  slot_t   : 0..DEPTH-1;
  count_t  : 0..DEPTH;

  entry_t : record
    time    : time_t;
    visible : boolean;   -- covered by a snapshot that has crossed
    marker  : boolean;   -- SYNC lane only
    waited  : boolean;   -- ghost: queued or left while its link was out
  end;

  queue_t : record
    count   : count_t;
    entry   : array [slot_t] of entry_t;
    fetched : boolean;   -- the front entry is in the head buffer
    old     : count_t;   -- entries visible when the link was set aside
  end;

  link_t : record
    running    : boolean;
    moves      : 0..2;     -- the clock stops once and starts once at most
    mark       : time_t;   -- link side, last accepted word
    snap_mark  : time_t;   -- core side, mark of the last snapshot
    live       : boolean;
    aside      : boolean;
    stirred    : boolean;  -- mark has moved since the link was set aside
    drift      : drift_t;  -- last trusted mark less the step it crossed in
    idle       : 0..HALF;  -- steps out since the last trusted mark
    moved      : boolean;  -- trusted advance while out
    away       : boolean;  -- half a wrap or more since the last trusted mark
    catching   : boolean;  -- joined, bound not yet after R
    late_all   : boolean;  -- joined after a long absence
  end;

var
  now       : time_t;
  toggles   : 0..TOGGLES;                  -- ghost: clock stops and starts
  queue     : array [source_t] of queue_t;
  link      : array [link_id] of link_t;
  merge_r   : time_t;       -- R, undefined until a link starts it
  last_time : time_t;       -- ghost: last output since arming
  last_key  : source_t;
  sync_ok   : boolean;      -- sync reference valid
  sync_time : time_t;
  sync_sent : array [time_t] of boolean;   -- ghost: SYNCs sent by the TDC

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

-- the hit queues hold one entry to keep the state space small
function capacity(s : source_t) : count_t;
begin
  if s != 0 then
    return 1;
  end;
  return DEPTH;
end;

function link_of(s : source_t) : link_id;
begin
  if s = 2 then
    return 1;
  end;
  return 0;
end;

function hit_source(l : link_id) : source_t;
begin
  return l + 1;
end;

function offset(a : time_t; b : time_t) : offset_t;
begin
  return (a + 3 * WRAP - b) % WRAP;
end;

-- Words of the current time are order errors while they lie half a wrap or
-- more after the mark. In whole steps a word a whole number of wraps after
-- the mark compares equal to it, which in the design needs all 18 bits to
-- agree, so the model takes the next step as the first one accepted.
function rejecting(l : link_id) : boolean;
begin
  if isundefined(link[l].mark) then
    return false;
  end;
  return link[l].mark != now &
         (offset(now, link[l].mark) >= HALF | offset(now, link[l].mark) = 0);
end;

function can_send(l : link_id) : boolean;
begin
  return link[l].running & !rejecting(l);
end;

-- The watchdog expects a fresh mark to lie one step on from the last
-- trusted mark for every step since it crossed. A link with no trusted mark
-- trusts any advance, and a live link every advance.
function trusted(l : link_id; m : time_t) : boolean;
begin
  return link[l].live | isundefined(link[l].drift) |
         m - now = link[l].drift;
end;

function frozen(l : link_id) : boolean;
begin
  return link[l].aside & !link[l].stirred;
end;

-- The design reads the side of R on which a mark lies from the sign of
-- their offset, which is exact while they lie less than half a wrap apart.
-- The model's coarse steps can put R two steps behind a current mark in
-- normal running, so it takes the side from the absolute times.
function mark_after(l : link_id) : boolean;
begin
  return link[l].snap_mark > merge_r;
end;

function mark_behind(l : link_id) : boolean;
begin
  return link[l].snap_mark < merge_r;
end;

function has_head(s : source_t) : boolean;
begin
  return queue[s].count > 0 & queue[s].fetched;
end;

function head_time(s : source_t) : time_t;
begin
  return queue[s].entry[0].time;
end;

-- no head and every entry of the last snapshot popped
function drained(s : source_t) : boolean;
begin
  return queue[s].count = 0 | !queue[s].entry[0].visible;
end;

function bound_known(s : source_t) : boolean;
begin
  return has_head(s) | drained(s);
end;

function bound(s : source_t) : time_t;
begin
  if has_head(s) then
    return head_time(s);
  end;
  return link[link_of(s)].snap_mark;
end;

function live_count() : 0..LINKS;
var
  n : 0..LINKS;
begin
  n := 0;
  for l : link_id do
    if link[l].live then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Ages count back from the link's own mark. A link that has joined with
-- its mark behind R, or after a long absence, holds only late words until
-- it has caught up.
function late(s : source_t) : boolean;
var
  l     : link_id;
  age   : offset_t;
  r_age : offset_t;
begin
  l := link_of(s);
  if link[l].late_all | (link[l].catching & mark_behind(l)) then
    return true;
  end;
  age := offset(link[l].snap_mark, head_time(s));
  r_age := offset(link[l].snap_mark, merge_r);
  return age > r_age | (link[l].catching & age = r_age);
end;

function stale(s : source_t) : boolean;
begin
  return offset(link[link_of(s)].snap_mark, head_time(s)) > STALE;
end;

-- Hits of a link that is out wait. The SYNC entries that link 0 had queued
-- when it was set aside still leave in order, as loss markers.
function candidate(s : source_t) : boolean;
var
  l : link_id;
begin
  l := link_of(s);
  return has_head(s) &
         (link[l].live | (s = 0 & link[l].aside & queue[s].old > 0));
end;

-- R stands still while a joined link catches up
function paused() : boolean;
begin
  return exists l : link_id do link[l].catching end;
end;

-- the release rule: no later than every live bound, strictly earlier than
-- the bound of a source that comes first in tie order
function releasable(s : source_t) : boolean;
var
  h : offset_t;
  b : offset_t;
begin
  h := offset(head_time(s), merge_r);
  for t : source_t do
    if t != s then
      if link[link_of(t)].live then
        if !bound_known(t) then
          return false;
        end;
        -- a head that is about to be dropped hides the next one
        if has_head(t) then
          if late(t) | stale(t) then
            return false;
          end;
        end;
        b := offset(bound(t), merge_r);
        if h > b | (h = b & t < s) then
          return false;
        end;
      elsif t = 0 & link[0].aside & queue[0].old > 0 then
        if !has_head(t) then
          return false;
        end;
        b := offset(head_time(t), merge_r);
        if h > b | (h = b & t < s) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- every source of the link has a known bound strictly after R
function caught(l : link_id) : boolean;
begin
  for s : source_t do
    if link_of(s) = l then
      if has_head(s) then
        if late(s) | stale(s) then
          return false;
        end;
      elsif !drained(s) then
        return false;
      elsif s != 0 & !mark_after(l) then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure pop(s : source_t);
begin
  for i : slot_t do
    if i < DEPTH - 1 then
      queue[s].entry[i] := queue[s].entry[i + 1];
    end;
  end;
  undefine queue[s].entry[DEPTH-1];
  queue[s].count := queue[s].count - 1;
  queue[s].fetched := false;
  if queue[s].old > 0 then
    queue[s].old := queue[s].old - 1;
  end;
end;

procedure push(s : source_t; t : time_t);
var
  n : count_t;
begin
  n := queue[s].count;
  if n < capacity(s) then
    queue[s].entry[n].time := t;
    queue[s].entry[n].visible := false;
    queue[s].entry[n].marker := s = 0 & n = DEPTH - 1;
    queue[s].entry[n].waited := !link[link_of(s)].live;
    queue[s].count := n + 1;
  end;
end;

procedure lose_sync();
begin
  sync_ok := false;
  undefine sync_time;
end;

-- Later outputs lie at or after R, so of the SYNCs sent before R only the
-- last one matters to the check. Forgetting the others keeps the states few.
procedure trim_history();
var
  seen : boolean;
begin
  seen := false;
  for i : 0..HORIZON+1 do
    if HORIZON + 1 - i < merge_r then
      if seen then
        sync_sent[HORIZON + 1 - i] := false;
      elsif sync_sent[HORIZON + 1 - i] then
        seen := true;
      end;
    end;
  end;
end;

procedure age_sync();
begin
  trim_history();
  if sync_ok then
    if offset(merge_r, sync_time) >= FRESH then
      lose_sync();
    end;
  end;
end;

-- the last SYNC that the TDC sent at or before t
function true_sync(t : time_t) : time_t;
var
  result : time_t;
begin
  undefine result;
  for u : time_t do
    if u <= t & sync_sent[u] then
      result := u;
    end;
  end;
  return result;
end;

-- ----------------------------------------------------------------------------
-- Core actions
-- ----------------------------------------------------------------------------

function fetch_ready(s : source_t) : boolean;
begin
  return queue[s].count > 0 & queue[s].entry[0].visible & !queue[s].fetched;
end;

-- A link that is out joins on a mark that has moved on time, wherever it
-- lies against R.
function may_join(l : link_id) : boolean;
begin
  return !isundefined(merge_r) & !link[l].live & link[l].moved;
end;

-- With R not started, as after an arming that found no link in the merge,
-- an on-time mark frees a set-aside link and the arming scan takes it.
function may_start(l : link_id) : boolean;
begin
  return isundefined(merge_r) & !link[l].live &
         !isundefined(link[l].snap_mark) & (!link[l].aside | link[l].moved);
end;

function catch_ready(l : link_id) : boolean;
begin
  return link[l].live & link[l].catching & caught(l);
end;

-- A set-aside link drops only stale words, and only while it still feeds
-- its lane.
function drop_ready(s : source_t) : boolean;
var
  l : link_id;
begin
  l := link_of(s);
  if isundefined(merge_r) | !has_head(s) then
    return false;
  end;
  if link[l].live then
    return late(s) | stale(s);
  end;
  return (frozen(l) | (s = 0 & queue[s].old > 0)) & stale(s);
end;

-- The watchdog fires once the mark has not moved for 64 cycles, and by then
-- every word of the last snapshot has reached the head buffers and every
-- late head among them has been dropped. A stopped clock, or words that are
-- order errors, is the only way to get there.
function aside_ready(l : link_id) : boolean;
begin
  return link[l].live & (!link[l].running | rejecting(l)) &
         now > link[l].snap_mark &
         forall s : source_t do
           link_of(s) = l -> (bound_known(s) & !drop_ready(s))
         end;
end;

-- A SYNC of a link that is out leaves as a loss marker once it can no
-- longer be placed in order.
function sync_lost_ready() : boolean;
var
  age   : offset_t;
  r_age : offset_t;
begin
  if isundefined(merge_r) | !has_head(0) | link[0].live | queue[0].old > 0 then
    return false;
  end;
  age := offset(link[0].snap_mark, head_time(0));
  r_age := offset(link[0].snap_mark, merge_r);
  return age > r_age | (!frozen(0) & (age = r_age | !mark_after(0)));
end;

function release_ready(s : source_t) : boolean;
begin
  return !isundefined(merge_r) & !paused() & candidate(s) & !late(s) &
         !stale(s) & releasable(s);
end;

-- While nothing leaves, R moves up to the earliest live bound, which may be
-- a waiting head.
function advance_ready() : boolean;
begin
  return !isundefined(merge_r) & !paused() &
    (exists l : link_id do link[l].live end) &
    (link[0].aside -> queue[0].old = 0) &
    (forall s : source_t do link[link_of(s)].live ->
       (bound_known(s) & !(has_head(s) & (late(s) | stale(s)))) end) &
    (exists s : source_t do link[link_of(s)].live & bound(s) != merge_r &
       forall t : source_t do link[link_of(t)].live ->
         offset(bound(s), merge_r) <= offset(bound(t), merge_r) end end);
end;

-- The core runs 4096 cycles in a step, so it settles before time moves on.
function core_settled() : boolean;
begin
  return !advance_ready() & !sync_lost_ready() &
    (forall s : source_t do
       !fetch_ready(s) & !drop_ready(s) & !release_ready(s)
     end) &
    (forall l : link_id do
       !aside_ready(l) & !may_join(l) & !may_start(l) & !catch_ready(l)
     end);
end;

-- A running link has sent its word of this step and the snapshot of its
-- last accepted word has crossed.
function link_settled(l : link_id) : boolean;
begin
  if !link[l].running then
    return true;
  end;
  if isundefined(link[l].mark) | isundefined(link[l].snap_mark) then
    return false;
  end;
  return link[l].snap_mark = link[l].mark &
         (rejecting(l) | link[l].mark = now);
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "armed, no link has sent"
  now := 0;
  toggles := 0;
  for s : source_t do
    queue[s].count := 0;
    undefine queue[s].entry;
    queue[s].fetched := false;
    queue[s].old := 0;
  end;
  for l : link_id do
    link[l].running := true;
    link[l].moves := 0;
    undefine link[l].mark;
    undefine link[l].snap_mark;
    undefine link[l].drift;
    link[l].idle := 0;
    link[l].moved := false;
    link[l].away := false;
    link[l].live := false;
    link[l].aside := false;
    link[l].stirred := false;
    link[l].catching := false;
    link[l].late_all := false;
  end;
  undefine merge_r;
  undefine last_time;
  undefine last_key;
  sync_ok := false;
  undefine sync_time;
  for u : time_t do
    sync_sent[u] := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Link side
-- ----------------------------------------------------------------------------

rule "time step"
  now < HORIZON + 1 & core_settled() &
  forall l : link_id do link_settled(l) end
==>
begin
  now := now + 1;
  for l : link_id do
    if !link[l].live & !isundefined(link[l].drift) & link[l].idle < HALF then
      link[l].idle := link[l].idle + 1;
    end;
  end;
end;

ruleset l : link_id do
  rule "IDLE word"
    can_send(l) &
    (isundefined(link[l].mark) | link[l].mark != now)
  ==>
  begin
    link[l].mark := now;
  end;

  rule "link clock stops"
    link[l].running & link[l].moves = 0 & toggles < TOGGLES
  ==>
  begin
    link[l].running := false;
    link[l].moves := 1;
    toggles := toggles + 1;
  end;

  rule "link clock starts"
    !link[l].running & link[l].moves = 1 & toggles < TOGGLES
  ==>
  begin
    link[l].running := true;
    link[l].moves := 2;
    toggles := toggles + 1;
  end;

  -- The core takes a mark up for a join within a few cycles, before the
  -- next snapshot crosses.
  rule "snapshot crosses"
    link[l].running & !isundefined(link[l].mark) &
    !may_join(l) & !may_start(l) &
    (isundefined(link[l].snap_mark) | link[l].snap_mark != link[l].mark |
     exists s : source_t do link_of(s) = l & queue[s].count > 0 &
       !queue[s].entry[queue[s].count - 1].visible end)
  ==>
  begin
    for s : source_t do
      if link_of(s) = l then
        for i : slot_t do
          if i < queue[s].count then
            queue[s].entry[i].visible := true;
          end;
        end;
      end;
    end;

    -- watchdog
    if isundefined(link[l].snap_mark) | link[l].snap_mark != link[l].mark then
      if trusted(l, link[l].mark) then
        if !link[l].live then
          link[l].moved := true;
          if !isundefined(link[l].drift) & link[l].idle = HALF then
            link[l].away := true;
          end;
        end;
        link[l].drift := link[l].mark - now;
        link[l].idle := 0;
      end;
      if link[l].aside then
        link[l].stirred := true;
      end;
    end;
    link[l].snap_mark := link[l].mark;
  end;
end;

ruleset s : source_t do
  rule "HIT word"
    s != 0 & can_send(link_of(s)) & now <= HORIZON
  ==>
  begin
    link[link_of(s)].mark := now;
    push(s, now);
  end;
end;

-- one SYNC per step at most, as SYNCs are 320 ns apart
rule "SYNC word"
  can_send(0) & now <= HORIZON & !sync_sent[now]
==>
begin
  link[0].mark := now;
  sync_sent[now] := true;
  push(0, now);
end;

-- ----------------------------------------------------------------------------
-- Core side
-- ----------------------------------------------------------------------------

ruleset s : source_t do
  rule "head buffer fetch"
    fetch_ready(s)
  ==>
  begin
    queue[s].fetched := true;
  end;
end;

ruleset l : link_id do
  rule "link set aside"
    aside_ready(l)
  ==>
  begin
    link[l].live := false;
    link[l].aside := true;
    link[l].stirred := false;
    link[l].moved := false;
    link[l].idle := HALF;
    if now - (link[l].snap_mark - link[l].drift) < HALF then
      link[l].idle := now - (link[l].snap_mark - link[l].drift);
    end;
    link[l].catching := false;
    link[l].late_all := false;
    for s : source_t do
      if link_of(s) = l then
        queue[s].old := 0;
        for i : slot_t do
          if i < queue[s].count then
            queue[s].entry[i].waited := true;
            if queue[s].entry[i].visible then
              queue[s].old := i + 1;
            end;
          end;
        end;
      end;
    end;

    -- SYNCs of a link 0 that is out are missed
    if l = 0 then
      lose_sync();
    end;
  end;

  -- R stands still while no link is live and holds a time only modulo a
  -- wrap, so after a wrap or more it is taken from the last wrap before the
  -- joining mark.
  rule "link joins"
    may_join(l)
  ==>
  begin
    if live_count() = 0 & merge_r <= link[l].snap_mark then
      merge_r := link[l].snap_mark - offset(link[l].snap_mark, merge_r);
      age_sync();
    end;
    link[l].late_all := link[l].away;
    link[l].moved := false;
    link[l].away := false;
    queue[hit_source(l)].old := 0;
    link[l].live := true;
    link[l].aside := false;
    link[l].stirred := false;
    link[l].catching := true;
  end;

  -- R starts at the earliest hit that the link had fed to its lane buffer
  -- before it was set aside, or else at its mark. After a long absence
  -- those hits are late, so R starts at the mark and the link catches up.
  rule "link starts R"
    may_start(l)
  ==>
  var
    s : source_t;
    v : time_t;
  begin
    s := hit_source(l);
    v := link[l].snap_mark;
    if queue[s].old > 0 & !link[l].away then
      v := queue[s].entry[0].time;
    end;
    queue[s].old := 0;
    link[l].late_all := link[l].away;
    link[l].catching := link[l].away;
    link[l].moved := false;
    link[l].away := false;
    merge_r := link[l].snap_mark - offset(link[l].snap_mark, v);
    age_sync();
    link[l].live := true;
    link[l].aside := false;
    link[l].stirred := false;
  end;

  rule "link catches up"
    catch_ready(l)
  ==>
  begin
    link[l].catching := false;
    link[l].late_all := false;
  end;
end;

ruleset s : source_t do
  rule "drop late or stale head"
    drop_ready(s)
  ==>
  var
    l : link_id;
  begin
    l := link_of(s);
    if s != 0 then
      assert link[l].live | stale(s) "set-aside hit dropped";
    end;
    if late(s) & !stale(s) then
      assert queue[s].entry[0].waited | link[l].catching
        "late drop of a link that kept up";
    end;
    if s = 0 then
      lose_sync();
    end;
    pop(s);
  end;

  rule "release"
    release_ready(s)
  ==>
  var
    t : time_t;
  begin
    t := head_time(s);
    if s != 0 then
      assert link[link_of(s)].live "set-aside hit released";
    end;
    if !isundefined(last_time) then
      assert t > last_time | (t = last_time & s >= last_key) "output out of order";
    end;
    last_time := t;
    last_key := s;
    merge_r := merge_r + offset(t, merge_r);
    age_sync();

    if s = 0 then
      if queue[s].entry[0].marker | !link[0].live then
        lose_sync();
      else
        sync_ok := true;
        sync_time := t;
      end;
    elsif sync_ok then
      assert sync_time = true_sync(t) "event binned against the wrong SYNC";
      assert t - sync_time < WRAP "sync reference aliased";
    end;
    pop(s);
  end;
end;

rule "SYNC of a link that is out lost"
  sync_lost_ready()
==>
begin
  lose_sync();
  pop(0);
end;

rule "R advances"
  advance_ready()
==>
var
  best : offset_t;
begin
  best := WRAP - 1;
  for s : source_t do
    if link[link_of(s)].live then
      if offset(bound(s), merge_r) < best then
        best := offset(bound(s), merge_r);
      end;
    end;
  end;
  merge_r := merge_r + best;
  age_sync();
end;

-- Every link set aside: the host writes CONTROL.arm low and high. Arming
-- finds no link in the merge, flushes the SYNC lane and restarts the order.
rule "host re-arms"
  !isundefined(merge_r) &
  (forall l : link_id do !link[l].live end) &
  (exists l : link_id do link[l].aside end)
==>
begin
  undefine merge_r;
  undefine last_time;
  undefine last_key;
  lose_sync();
  queue[0].count := 0;
  undefine queue[0].entry;
  queue[0].fetched := false;
  queue[0].old := 0;
end;

-- Time ends a step after the last hit, and the run ends there once every
-- running link has crossed its last mark and the core has settled.
function run_over() : boolean;
begin
  return now = HORIZON + 1 & core_settled() &
         forall l : link_id do link_settled(l) end;
end;

rule "end of run"
  run_over()
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- The offsets from R and from each mark are exact only within one wrap. A
-- link that has just joined may lie up to half a wrap behind R.
invariant "live marks lie within reach of R"
  forall l : link_id do
    link[l].live ->
      (link[l].catching ->
         (link[l].snap_mark + HALF >= merge_r &
          link[l].snap_mark < merge_r + WRAP)) &
      (!link[l].catching ->
         (link[l].snap_mark >= merge_r & link[l].snap_mark - merge_r < WRAP))
  end;

-- Once time has moved past every word, every link that sends current words
-- has joined, and nothing that crossed is still queued on a live link.
invariant "every running link joins"
  run_over() ->
    forall l : link_id do
      (link[l].running & link[l].snap_mark = now) -> link[l].live
    end;

invariant "every queued word of a live link leaves"
  run_over() ->
    forall s : source_t do
      (link[link_of(s)].live -> drained(s)) & (s = 0 -> queue[s].old = 0)
    end;

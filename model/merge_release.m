-- ============================================================================
-- merge_release.m : merge release rule with crossed link bounds
-- ============================================================================

-- Times are absolute here so that order can be checked, and the design's
-- rules use them only modulo WRAP. Every link sends at least one word at each
-- time step while it runs, as a link sends a word every four cycles and a
-- step stands for a quarter of a wrap. Link 0 carries the SYNC lane.

const
  WRAP    : 4;      -- 2^18 LSB in the design
  STALE   : 3;      -- 3 x 2^16 LSB
  FRESH   : 2;      -- 2^17 LSB, life of a sync reference
  HORIZON : 4;      -- last step at which hits and SYNCs are sent
  DEPTH   : 2;      -- entries of each queue and of the SYNC lane
  TOGGLES : 2;      -- link clock stops and starts, over all links
  LINKS   : 2;
  SOURCES : 3;      -- 0 SYNC lane, 1 anode 0 (link 0), 2 anode 4 (link 1)

type
  time_t   : 0..HORIZON+1;
  offset_t : 0..WRAP-1;
  link_id  : 0..LINKS-1;
  source_t : 0..SOURCES-1;
  slot_t   : 0..DEPTH-1;
  count_t  : 0..DEPTH;

  entry_t : record
    time    : time_t;
    visible : boolean;   -- covered by a snapshot that has crossed
    marker  : boolean;   -- SYNC lane only
  end;

  queue_t : record
    count   : count_t;
    entry   : array [slot_t] of entry_t;
    fetched : boolean;   -- the front entry is in the head buffer
    old     : count_t;   -- entries that were visible when the link was set aside
  end;

  link_t : record
    running    : boolean;
    mark       : time_t;   -- link side, last accepted word
    snap_mark  : time_t;   -- core side, mark of the last snapshot
    live       : boolean;
    aside      : boolean;
    aside_mark : time_t;
  end;

var
  now       : time_t;
  queue     : array [source_t] of queue_t;
  link      : array [link_id] of link_t;
  merge_r   : time_t;       -- R, undefined until the first link joins
  last_time : time_t;       -- ghost: last output
  last_key  : source_t;
  sync_ok   : boolean;      -- sync reference valid
  sync_time : time_t;
  sync_sent : array [time_t] of boolean;   -- ghost: SYNCs sent by the TDC
  toggles   : 0..TOGGLES;                  -- ghost: clock stops and starts

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

-- the link 1 queue holds one entry to keep the state space small
function capacity(s : source_t) : count_t;
begin
  if s = 2 then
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

function offset(a : time_t; b : time_t) : offset_t;
begin
  return (a + 2 * WRAP - b) % WRAP;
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

-- A link that is set aside keeps the words that it had queued then in the
-- merge, and only live links bound the others.
function candidate(s : source_t) : boolean;
var
  l : link_id;
begin
  l := link_of(s);
  return has_head(s) & (link[l].live | (link[l].aside & queue[s].old > 0));
end;

-- A link that is out joins on a mark that has moved since it left and lies
-- strictly after R and less than half a wrap on. With no link live, R
-- restarts at that mark once the queued words of set-aside links have left.
function restart() : boolean;
begin
  return isundefined(merge_r) | forall k : link_id do !link[k].live end;
end;

-- A running link's mark is never a step old, so a mark of this step is one
-- that has moved within the watchdog's 64 cycles.
function may_join(l : link_id) : boolean;
begin
  if link[l].live | isundefined(link[l].snap_mark) then
    return false;
  end;
  if link[l].snap_mark != now |
     (link[l].aside & link[l].snap_mark = link[l].aside_mark) then
    return false;
  end;
  if restart() then
    return forall s : source_t do queue[s].old = 0 end;
  end;
  return offset(link[l].snap_mark, merge_r) > 0 &
         offset(link[l].snap_mark, merge_r) < FRESH;
end;

function late(s : source_t) : boolean;
var
  l : link_id;
begin
  l := link_of(s);
  return offset(head_time(s), merge_r) > offset(link[l].snap_mark, merge_r);
end;

function stale(s : source_t) : boolean;
begin
  return offset(link[link_of(s)].snap_mark, head_time(s)) > STALE;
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
      elsif link[link_of(t)].aside & queue[t].old > 0 then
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

procedure lose_sync();
begin
  sync_ok := false;
  undefine sync_time;
end;

-- Words that cross while their link is out may be a wrap old, so they are
-- dropped, and a lost SYNC makes the reference invalid.
procedure drop_tail(s : source_t; first : slot_t);
begin
  for i : slot_t do
    if i >= first then
      undefine queue[s].entry[i];
    end;
  end;
  queue[s].count := first;

  -- an older SYNC still queued becomes the loss marker
  if s = 0 then
    if first > 0 then
      queue[s].entry[first - 1].marker := true;
    else
      lose_sync();
    end;
  end;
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

-- The watchdog fires once the mark has not moved for 64 cycles, and by then
-- every word of the last snapshot has reached the head buffers. A stopped
-- clock is the only way to get there.
function aside_ready(l : link_id) : boolean;
begin
  return !link[l].running & link[l].live & now > link[l].snap_mark &
         forall s : source_t do link_of(s) = l -> bound_known(s) end;
end;

function drop_ready(s : source_t) : boolean;
begin
  return !isundefined(merge_r) & candidate(s) & (late(s) | stale(s));
end;

function release_ready(s : source_t) : boolean;
begin
  return !isundefined(merge_r) & candidate(s) & !late(s) & !stale(s) &
         releasable(s);
end;

-- with nothing waiting, R moves up to the earliest live bound
function advance_ready() : boolean;
begin
  return !isundefined(merge_r) &
    (exists l : link_id do link[l].live end) &
    (forall s : source_t do !candidate(s) end) &
    (forall s : source_t do link[link_of(s)].live -> drained(s) end) &
    (forall s : source_t do link[link_of(s)].aside -> queue[s].old = 0 end) &
    (exists s : source_t do link[link_of(s)].live & bound(s) != merge_r &
       forall t : source_t do link[link_of(t)].live ->
         offset(bound(s), merge_r) <= offset(bound(t), merge_r) end end);
end;

-- The core runs 4096 cycles in a step, so it settles before time moves on.
function core_settled() : boolean;
begin
  return !advance_ready() &
    (forall s : source_t do
       !fetch_ready(s) & !drop_ready(s) & !release_ready(s)
     end) &
    (forall l : link_id do !aside_ready(l) & !may_join(l) end);
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "armed, no link has sent"
  now := 0;
  for s : source_t do
    queue[s].count := 0;
    undefine queue[s].entry;
    queue[s].fetched := false;
    queue[s].old := 0;
  end;
  for l : link_id do
    link[l].running := true;
    undefine link[l].mark;
    undefine link[l].snap_mark;
    link[l].live := false;
    link[l].aside := false;
    undefine link[l].aside_mark;
  end;
  toggles := 0;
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
  forall l : link_id do
    link[l].running -> (!isundefined(link[l].snap_mark) & link[l].mark = now &
                        link[l].snap_mark = now)
  end
==>
begin
  now := now + 1;
end;

ruleset l : link_id do
  rule "IDLE word"
    link[l].running &
    (isundefined(link[l].mark) | link[l].mark != now)
  ==>
  begin
    link[l].mark := now;
  end;

  rule "link clock stops or starts"
    toggles < TOGGLES
  ==>
  begin
    link[l].running := !link[l].running;
    toggles := toggles + 1;
  end;

  rule "snapshot crosses"
    link[l].running & !isundefined(link[l].mark) &
    (isundefined(link[l].snap_mark) | link[l].snap_mark != link[l].mark |
     exists s : source_t do link_of(s) = l & queue[s].count > 0 &
       !queue[s].entry[queue[s].count - 1].visible end)
  ==>
  begin
    for s : source_t do
      if link_of(s) = l then
        for i : slot_t do
          if i < queue[s].count then
            if link[l].live then
              queue[s].entry[i].visible := true;
            elsif !queue[s].entry[i].visible then
              drop_tail(s, i);
            end;
          end;
        end;
      end;
    end;
    link[l].snap_mark := link[l].mark;
  end;
end;

ruleset s : source_t do
  rule "HIT word"
    s != 0 & now <= HORIZON & link[link_of(s)].running
  ==>
  var
    n : count_t;
  begin
    link[link_of(s)].mark := now;
    n := queue[s].count;
    if n < capacity(s) then
      queue[s].entry[n].time := now;
      queue[s].entry[n].visible := false;
      queue[s].entry[n].marker := false;
      queue[s].count := n + 1;
    end;
  end;
end;

-- one SYNC per step at most, as SYNCs are 320 ns apart
rule "SYNC word"
  now <= HORIZON & link[0].running & !sync_sent[now]
==>
var
  n : count_t;
begin
  link[0].mark := now;
  sync_sent[now] := true;
  n := queue[0].count;
  if n < DEPTH then
    queue[0].entry[n].time := now;
    queue[0].entry[n].visible := false;
    queue[0].entry[n].marker := n = DEPTH - 1;
    queue[0].count := n + 1;
  end;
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
    link[l].aside_mark := link[l].snap_mark;
    for s : source_t do
      if link_of(s) = l then
        queue[s].old := 0;
        for i : slot_t do
          if i < queue[s].count then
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

  rule "link joins"
    may_join(l)
  ==>
  begin
    if restart() then
      merge_r := link[l].snap_mark;
      age_sync();
    end;
    link[l].live := true;
    link[l].aside := false;
    undefine link[l].aside_mark;
  end;
end;

ruleset s : source_t do
  rule "drop late or stale head"
    drop_ready(s)
  ==>
  begin
    if late(s) then
      assert queue[s].old > 0 "late drop of a link that kept up";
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
    if !isundefined(last_time) then
      assert t > last_time | (t = last_time & s >= last_key) "output out of order";
    end;
    last_time := t;
    last_key := s;
    merge_r := t;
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
  merge_r := (merge_r + best);
  age_sync();
end;

-- Time ends at the horizon, and the run ends there once every running link
-- has crossed its last mark and the core has settled.
function run_over() : boolean;
begin
  return now = HORIZON + 1 & core_settled() &
         forall l : link_id do
           link[l].running -> (!isundefined(link[l].snap_mark) &
                               link[l].mark = now & link[l].snap_mark = now)
         end;
end;

rule "end of run"
  run_over()
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "live marks lie less than a wrap after R"
  forall l : link_id do
    link[l].live ->
      (link[l].snap_mark >= merge_r & link[l].snap_mark - merge_r < WRAP)
  end;

-- Once time has moved past every word, nothing that crossed is still queued.
invariant "every queued word leaves"
  run_over() ->
    forall s : source_t do drained(s) end;

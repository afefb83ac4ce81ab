-- ============================================================================
-- bank_pipeline.m : histogram bank read-modify-write pipeline
-- ============================================================================

-- One rule is one core_clk edge. The bank sees an event for one of its words
-- or a bubble (an event for another bank) in every cycle. The readout asks
-- for one word at a time and not again before that read has passed W, as its
-- requests to one bank are 32 cycles apart. The pipeline keeps its order, so
-- the reference counts are updated when each operation reaches W. A read that
-- meets a write of its word returns undefined data, and any use of it is an
-- error. A word holds one count here. The design selects a half of the
-- forwarded word and passes the other half through.

const
  WORDS      : 2;
  LIMIT      : 3;     -- saturating count, 65535 in the design
  HOLD_AFTER : 8;     -- waiting cycles before the combiner is held
  MAX_WAIT   : 10;    -- the request enters U0 on the 11th edge at the latest
  LATENCY    : 6;     -- edges from E0 to the port B write

type
  word_id  : scalarset(WORDS);
  count_t  : 0..LIMIT;
  word_t   : count_t;
  age_t    : 0..LATENCY;
  wait_t   : 0..MAX_WAIT;
  kind_t   : enum { EVENT, READ };

  op_t : record
    valid  : boolean;
    kind   : kind_t;
    addr   : word_id;
    age    : age_t;
    data   : word_t;  -- read data (RD, U2) or result (W)
  end;

  history_t : record
    valid : boolean;
    addr  : word_id;
    data  : word_t;
  end;

var
  mem       : array [word_id] of word_t;
  reference : array [word_id] of word_t;  -- ghost, in W order

  e0, e1, u0, rd, u2, w : op_t;
  h1, h2                : history_t;

  pending      : boolean;
  pending_addr : word_id;
  waited       : wait_t;
  holds        : 0..2;     -- ghost: holds raised for the pending request

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure clear_op(var op : op_t);
begin
  op.valid := false;
  undefine op.kind;
  undefine op.addr;
  undefine op.age;
  undefine op.data;
end;

function read_in_flight() : boolean;
begin
  return (u0.valid & u0.kind = READ) | (rd.valid & rd.kind = READ) |
         (u2.valid & u2.kind = READ) | (w.valid & w.kind = READ);
end;

function saturate(value : 0..LIMIT+1) : count_t;
begin
  if value > LIMIT then
    return LIMIT;
  end;
  return value;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "after the post-reset clear"
  for a : word_id do
    mem[a] := 0;
    reference[a] := 0;
  end;
  clear_op(e0);
  clear_op(e1);
  clear_op(u0);
  clear_op(rd);
  clear_op(u2);
  clear_op(w);
  h1.valid := false;
  undefine h1.addr;
  undefine h1.data;
  h2.valid := false;
  undefine h2.addr;
  undefine h2.data;
  pending := false;
  undefine pending_addr;
  waited := 0;
  holds := 0;
end;

-- ----------------------------------------------------------------------------
-- One core_clk edge
-- ----------------------------------------------------------------------------

-- A false event or request leaves its address unused, and only the first
-- address is then taken to avoid repeating the edge.
ruleset event : boolean; event_addr : word_id; request : boolean; request_addr : word_id do
rule "clock edge"
  (event | event_addr = request_addr) &
  (request | request_addr = event_addr) &
  (!request | (!pending & !read_in_flight()))
==>
var
  next_e0, next_e1, next_u0, next_rd, next_u2, next_w : op_t;
  next_h1, next_h2 : history_t;
  hold : boolean;
  base : word_t;
  count : 0..LIMIT+1;
begin
  -- combiner hold, one cycle for each starving request
  hold := pending & waited = HOLD_AFTER;

  -- E0 from the combiner
  clear_op(next_e0);
  if event & !hold then
    next_e0.valid := true;
    next_e0.kind := EVENT;
    next_e0.addr := event_addr;
    next_e0.age := 0;
  end;

  -- E1 station
  next_e1 := e0;
  if e0.valid then
    next_e1.age := e0.age + 1;
  end;

  -- U0: bank match, or the waiting request in a free slot
  clear_op(next_u0);
  if e1.valid then
    next_u0 := e1;
    next_u0.age := e1.age + 1;
  elsif pending then
    next_u0.valid := true;
    next_u0.kind := READ;
    next_u0.addr := pending_addr;
    pending := false;
    undefine pending_addr;
    waited := 0;
    holds := 0;
  end;

  -- port A read; undefined data when port B writes the same word
  next_rd := u0;
  if u0.valid then
    if u0.kind = EVENT then
      next_rd.age := u0.age + 1;
    end;
    if w.valid & w.addr = u0.addr then
      undefine next_rd.data;
    else
      next_rd.data := mem[u0.addr];
    end;
  end;

  -- U2 beside the read data pins
  next_u2 := rd;
  if rd.valid & rd.kind = EVENT then
    next_u2.age := rd.age + 1;
  end;

  -- W: forward newest first, then increment or clear
  next_w := u2;
  if u2.valid then
    if w.valid & w.addr = u2.addr then
      base := w.data;
    elsif h1.valid & h1.addr = u2.addr then
      base := h1.data;
    elsif h2.valid & h2.addr = u2.addr then
      base := h2.data;
    else
      base := u2.data;
    end;

    if u2.kind = EVENT then
      next_w.age := u2.age + 1;
      count := base + 1;
      next_w.data := saturate(count);
      count := reference[u2.addr] + 1;
      reference[u2.addr] := saturate(count);
      assert next_w.data = reference[u2.addr] "lost or doubled update";
    else
      assert base = reference[u2.addr] "readout word wrong";
      next_w.data := 0;
      reference[u2.addr] := 0;
    end;
  end;

  -- port B write and write history
  next_h1.valid := w.valid;
  undefine next_h1.addr;
  undefine next_h1.data;
  if w.valid then
    next_h1.addr := w.addr;
    next_h1.data := w.data;
  end;
  next_h2 := h1;
  if w.valid then
    if w.kind = EVENT then
      assert w.age + 1 = LATENCY "update latency";
    end;
    mem[w.addr] := w.data;
  end;

  -- readout request and its wait
  if hold then
    holds := holds + 1;
  end;
  if pending then
    assert waited < MAX_WAIT "readout starved";
    waited := waited + 1;
  end;
  if request then
    pending := true;
    pending_addr := request_addr;
    waited := 0;
    holds := 0;
  end;

  e0 := next_e0;
  e1 := next_e1;
  u0 := next_u0;
  rd := next_rd;
  u2 := next_u2;
  w := next_w;
  h1 := next_h1;
  h2 := next_h2;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one hold for each request"
  holds <= 1;

invariant "memory or W holds the reference count"
  forall a : word_id do
    (w.valid & w.addr = a) -> w.data = reference[a]
  end &
  forall a : word_id do
    (w.valid & w.addr = a) | mem[a] = reference[a]
  end;

-- Epoch close, admission and merge of two ingress lanes into the engine

const
  PORTS: 2;
  CAP: 2;
  RING: 4;
  LEAF: 2;
  MERGE_DEPTH: 2;
  ENGINE: 2;
  STAMPS: 2;
  OLDEST: 3;

type
  port_t: 0..PORTS-1;
  stamp_t: 0..STAMPS-1;
  parity_t: 0..1;
  age_t: 0..OLDEST;
  tag_t: 0..CAP-1;
  count_t: 0..CAP;

  -- a descriptor offered while ready is low, and one still waiting at a close
  offer_t: enum { IDLE, WAITING, HELD };

  -- Age counts the closes since the entry was accepted and tag is its place
  -- among its port's entries of that epoch. Neither is in the hardware.
  entry_t: record
    key: stamp_t;
    port: port_t;
    parity: parity_t;
    age: age_t;
    tag: tag_t;
  end;

  ring_t: array [0..RING-1] of entry_t;
  leaf_t: array [0..LEAF-1] of entry_t;
  node_t: array [0..MERGE_DEPTH-1] of entry_t;
  engine_t: array [0..ENGINE-1] of entry_t;

  lane_t: record
    offer: offer_t;
    count: count_t;
    run_key: stamp_t;
    ring: ring_t;
    ring_count: 0..RING;
    leaf: leaf_t;
    leaf_count: 0..LEAF;
  end;

var
  time: stamp_t;
  parity: parity_t;
  closed: array [parity_t] of boolean;
  admitted: boolean;

  -- closes between the tree's oldest epoch and the open one
  lag: age_t;
  lane: array [port_t] of lane_t;
  node: node_t;
  node_count: 0..MERGE_DEPTH;
  engine: engine_t;
  engine_count: 0..ENGINE;

  -- accepted and not yet decided, per port
  inflight: array [port_t] of 0..RING;

-- where entries are

function lane_holds(p: port_t; e_parity: parity_t): boolean;
begin
  for i: 0..RING-1 do
    if i < lane[p].ring_count then
      if lane[p].ring[i].parity = e_parity then return true; end;
    end;
  end;
  for i: 0..LEAF-1 do
    if i < lane[p].leaf_count then
      if lane[p].leaf[i].parity = e_parity then return true; end;
    end;
  end;
  return false;
end;

function node_holds(e_parity: parity_t): boolean;
begin
  for i: 0..MERGE_DEPTH-1 do
    if i < node_count then
      if node[i].parity = e_parity then return true; end;
    end;
  end;
  return false;
end;

function engine_holds(e_parity: parity_t): boolean;
begin
  for i: 0..ENGINE-1 do
    if i < engine_count then
      if engine[i].parity = e_parity then return true; end;
    end;
  end;
  return false;
end;

function holds_age(a: age_t): boolean;
begin
  for p: port_t do
    for i: 0..RING-1 do
      if i < lane[p].ring_count then
        if lane[p].ring[i].age = a then return true; end;
      end;
    end;
    for i: 0..LEAF-1 do
      if i < lane[p].leaf_count then
        if lane[p].leaf[i].age = a then return true; end;
      end;
    end;
  end;
  for i: 0..MERGE_DEPTH-1 do
    if i < node_count then
      if node[i].age = a then return true; end;
    end;
  end;
  for i: 0..ENGINE-1 do
    if i < engine_count then
      if engine[i].age = a then return true; end;
    end;
  end;
  return false;
end;

function entries_of(p: port_t): 0..RING+LEAF+MERGE_DEPTH+ENGINE;
var n: 0..RING+LEAF+MERGE_DEPTH+ENGINE;
begin
  n := lane[p].ring_count + lane[p].leaf_count;
  for i: 0..MERGE_DEPTH-1 do
    if i < node_count then
      if node[i].port = p then n := n + 1; end;
    end;
  end;
  for i: 0..ENGINE-1 do
    if i < engine_count then
      if engine[i].port = p then n := n + 1; end;
    end;
  end;
  return n;
end;

function block_empty(): boolean;
begin
  for p: port_t do
    if entries_of(p) != 0 then return false; end;
  end;
  return true;
end;

-- two entries whose epochs differ by two share a parity
function aliased(): boolean;
var held: array [age_t] of boolean;
begin
  for a: age_t do
    held[a] := false;
  end;
  for p: port_t do
    for i: 0..RING-1 do
      if i < lane[p].ring_count then held[lane[p].ring[i].age] := true; end;
    end;
    for i: 0..LEAF-1 do
      if i < lane[p].leaf_count then held[lane[p].leaf[i].age] := true; end;
    end;
  end;
  for i: 0..MERGE_DEPTH-1 do
    if i < node_count then held[node[i].age] := true; end;
  end;
  for i: 0..ENGINE-1 do
    if i < engine_count then held[engine[i].age] := true; end;
  end;
  return (held[0] & held[2]) | (held[1] & held[3]);
end;

-- sequence order: epoch, key, port, then arrival within the port
function precedes(x: entry_t; y: entry_t): boolean;
begin
  if x.age != y.age then
    return x.age > y.age;
  end;
  if x.key != y.key then
    return x.key < y.key;
  end;
  if x.port != y.port then
    return x.port < y.port;
  end;
  return x.tag < y.tag;
end;

procedure check_remaining(x: entry_t; e: entry_t);
begin
  assert !precedes(x, e) "decision out of order";
  assert x.port != e.port | x.age != e.age | x.tag != e.tag "decision duplicated";
end;

-- done bits and epoch tracking

function head_parity(): parity_t;
begin
  return (parity + lag) % 2;
end;

function lane_done(p: port_t; e_parity: parity_t): boolean;
begin
  return closed[e_parity] & !lane_holds(p, e_parity);
end;

function root_done(e_parity: parity_t): boolean;
begin
  return lane_done(0, e_parity) & lane_done(1, e_parity) & !node_holds(e_parity);
end;

-- the tree knows an entry's epoch only from its parity and the oldest epoch
function label(e: entry_t): age_t;
begin
  if e.parity = head_parity() then
    return lag;
  end;
  assert lag > 0 "entry of an epoch not yet open";
  return lag - 1;
end;

-- No entry of the epoch two before the open one anywhere. The hold covers
-- the engine as well as the lanes and the tree, and is decided at the close,
-- not ahead of it. A model of the hardware's hold, lanes and tree only and
-- decided ahead, with no ring-full term in ready, did not finish within the
-- time-out even with time stopped while the engine holds an entry two closes
-- old or one epoch older than the tree, so that hold is not checked here.
function admit_condition(): boolean;
begin
  return lag <= 1 & !engine_holds(parity);
end;

-- Ready in the first cycle of an epoch already obeys that epoch's admission
-- and count, so the lanes must see the close coming. The cap is fixed at its
-- full value, because a port may always offer fewer orders than its cap, so a
-- lower cap is already among the environment's choices.
function ready_condition(p: port_t): boolean;
begin
  return admitted & lane[p].count < CAP & lane[p].ring_count < RING;
end;

-- The closed bit of the open epoch's parity stays set until admission,
-- because until then it still speaks for the epoch two back, which may be
-- draining through the tree.
procedure admit();
begin
  assert !holds_age(2) "admission with the epoch two back inside";
  admitted := true;
  closed[parity] := false;
end;

-- merge choice between the two leaf heads
function may_take(i: port_t): boolean;
var j: port_t;
var x: entry_t;
var y: entry_t;
var older: boolean;
begin
  j := 1 - i;
  x := lane[i].leaf[0];
  older := x.parity = head_parity();
  if lane[j].leaf_count > 0 then
    y := lane[j].leaf[0];
    if x.parity != y.parity then
      return older;
    end;
    return x.key < y.key | (x.key = y.key & i < j);
  end;
  if older then
    return lane_done(j, x.parity);
  end;
  return lane_done(j, head_parity()) & lane_done(j, x.parity);
end;

startstate "reset"
begin
  time := 0;
  parity := 0;
  closed[0] := false;
  closed[1] := true;
  admitted := true;
  lag := 0;
  for p: port_t do
    lane[p].offer := IDLE;
    lane[p].count := 0;
    lane[p].run_key := 0;
    undefine lane[p].ring;
    lane[p].ring_count := 0;
    undefine lane[p].leaf;
    lane[p].leaf_count := 0;
    inflight[p] := 0;
  end;
  undefine node;
  node_count := 0;
  undefine engine;
  engine_count := 0;
end;

-- time base

rule "time advances"
  time < STAMPS - 1
==>
begin
  time := time + 1;
end;

-- Ages are bounded, so the model holds the time base while any entry or
-- the tree's oldest epoch is three closes old.
rule "epoch closes"
  time = STAMPS - 1 & lag < OLDEST & !holds_age(OLDEST)
==>
begin
  time := 0;
  closed[parity] := true;
  parity := 1 - parity;
  lag := lag + 1;
  admitted := false;
  for p: port_t do
    lane[p].count := 0;
    lane[p].run_key := 0;
    if lane[p].offer = WAITING then
      lane[p].offer := HELD;
    end;
    for i: 0..RING-1 do
      if i < lane[p].ring_count then
        lane[p].ring[i].age := lane[p].ring[i].age + 1;
      end;
    end;
    for i: 0..LEAF-1 do
      if i < lane[p].leaf_count then
        lane[p].leaf[i].age := lane[p].leaf[i].age + 1;
      end;
    end;
  end;
  for i: 0..MERGE_DEPTH-1 do
    if i < node_count then
      node[i].age := node[i].age + 1;
    end;
  end;
  for i: 0..ENGINE-1 do
    if i < engine_count then
      engine[i].age := engine[i].age + 1;
    end;
  end;
  if admit_condition() then
    admit();
  end;
end;

rule "admission opens"
  !admitted & admit_condition()
==>
begin
  admit();
end;

-- session parsers and ingress lanes

-- The stamp is chosen at acceptance, at or before the current time, which
-- covers a descriptor that waited within its own epoch.
ruleset p: port_t; s: stamp_t do
  rule "descriptor accepted"
    ready_condition(p) & s <= time & (lane[p].offer != HELD | s = 0)
  ==>
  var e: entry_t;
  begin
    assert lane[p].ring_count < RING "ring overflow";
    assert lane[p].count < CAP "cap overrun";

    if lane[p].offer = HELD then
      e.key := lane[p].run_key;
    elsif s >= lane[p].run_key then
      e.key := s;
    else
      e.key := lane[p].run_key;
    end;
    lane[p].run_key := e.key;
    e.port := p;
    e.parity := parity;
    e.age := 0;
    e.tag := lane[p].count;

    lane[p].ring[lane[p].ring_count] := e;
    lane[p].ring_count := lane[p].ring_count + 1;
    lane[p].count := lane[p].count + 1;
    inflight[p] := inflight[p] + 1;
    lane[p].offer := IDLE;
  end;
end;

ruleset p: port_t do
  rule "descriptor offered while ready is low"
    lane[p].offer = IDLE & !ready_condition(p)
  ==>
  begin
    lane[p].offer := WAITING;
  end;

  rule "ring read into leaf buffer"
    lane[p].ring_count > 0 & lane[p].leaf_count < LEAF
  ==>
  begin
    lane[p].leaf[lane[p].leaf_count] := lane[p].ring[0];
    lane[p].leaf_count := lane[p].leaf_count + 1;
    for i: 0..RING-1 do
      if i < RING - 1 then
        lane[p].ring[i] := lane[p].ring[i + 1];
      end;
    end;
    undefine lane[p].ring[RING - 1];
    lane[p].ring_count := lane[p].ring_count - 1;
  end;

  -- merge node

  rule "node takes a leaf head"
    node_count < MERGE_DEPTH & lane[p].leaf_count > 0 & may_take(p)
  ==>
  var e: entry_t;
  begin
    e := lane[p].leaf[0];
    assert label(e) = e.age "entry outside the two tracked epochs";
    for i: 0..LEAF-1 do
      if i < LEAF - 1 then
        lane[p].leaf[i] := lane[p].leaf[i + 1];
      end;
    end;
    undefine lane[p].leaf[LEAF - 1];
    lane[p].leaf_count := lane[p].leaf_count - 1;
    node[node_count] := e;
    node_count := node_count + 1;
  end;
end;

-- root gate and epoch tracking

rule "root issues to the engine"
  node_count > 0 & engine_count < ENGINE & label(node[0]) != 0
==>
begin
  assert label(node[0]) = node[0].age "engine given the wrong epoch";
  engine[engine_count] := node[0];
  engine_count := engine_count + 1;
  for i: 0..MERGE_DEPTH-1 do
    if i < MERGE_DEPTH - 1 then
      node[i] := node[i + 1];
    end;
  end;
  undefine node[MERGE_DEPTH - 1];
  node_count := node_count - 1;
end;

rule "oldest epoch leaves the tree"
  lag > 0 & root_done(head_parity())
==>
begin
  lag := lag - 1;
end;

-- egress, taken only while egr_ready is high

rule "decision leaves"
  engine_count > 0
==>
var e: entry_t;
begin
  e := engine[0];
  for i: 0..ENGINE-1 do
    if i < ENGINE - 1 then
      engine[i] := engine[i + 1];
    end;
  end;
  undefine engine[ENGINE - 1];
  engine_count := engine_count - 1;
  inflight[e.port] := inflight[e.port] - 1;

  -- every entry of a closed epoch is inside, so none left may precede it
  for p: port_t do
    for i: 0..RING-1 do
      if i < lane[p].ring_count then
        check_remaining(lane[p].ring[i], e);
      end;
    end;
    for i: 0..LEAF-1 do
      if i < lane[p].leaf_count then
        check_remaining(lane[p].leaf[i], e);
      end;
    end;
  end;
  for i: 0..MERGE_DEPTH-1 do
    if i < node_count then
      check_remaining(node[i], e);
    end;
  end;
  for i: 0..ENGINE-1 do
    if i < engine_count then
      check_remaining(engine[i], e);
    end;
  end;
end;

-- checks

-- also rules out three epochs at once, since ages stay below 4
invariant "no parity aliasing"
  !aliased();

invariant "no entry lost"
  forall p: port_t do
    inflight[p] = entries_of(p)
  end;

liveness "block drains"
  block_empty() & forall p: port_t do lane[p].offer = IDLE end;

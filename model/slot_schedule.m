-- Engine slots, egress credit, lag and port cap, cycle by cycle

const
  PORTS: 2;
  CAP: 3;
  EPOCH: 6;
  DECIDE: EPOCH - 1;

  -- An order issued in one cycle is in the egress buffer at its end and can
  -- leave in the next, so a slot granted in cycle t reaches the egress in
  -- cycle t + 2.
  DISTANCE: 2;

  -- Egress register and buffer. Three places give one decision a cycle with
  -- the registered credit, and the fourth absorbs a one-cycle stall.
  BUFFER: 4;

  -- The closed epoch reaches the root in cycle 1 or 2, and its first decision
  -- leaves by cycle 3, so the window starts in cycle 4.
  FILL_LATEST: 2;
  WINDOW_START: FILL_LATEST + DISTANCE;

  -- Longest wait of an access: it arrives just after a cap decision, the next
  -- epoch is full, and the one after is capped and grants it in the second
  -- cycle of its window.
  WAIT_BOUND: 2 * EPOCH + WINDOW_START + 1;

  LAG_LIMIT: 2 * EPOCH + BUFFER;

  -- The first decision can leave in cycle 2, two cycles ahead of the window,
  -- and a booked slot counts at its grant but reaches the egress later.
  LEAD_LIMIT: WINDOW_START - 1;
  RECOVERY_EPOCHS: 5;

type
  cycle_t: 0..EPOCH-1;
  cap_t: CAP-2..CAP;
  orders_t: 0..EPOCH;
  backlog_t: 0..2*EPOCH;
  due_t: 0..3*EPOCH;
  lag_t: -2*EPOCH..3*EPOCH;
  wait_t: 0..WAIT_BOUND;
  count_t: 0..2;
  epochs_t: 0..RECOVERY_EPOCHS;

var
  cycle: cycle_t;
  cap: cap_t;
  next_cap: cap_t;

  -- orders of the last closed epoch and of older ones, not yet issued
  newest: orders_t;
  older: backlog_t;
  at_root: boolean;

  -- issue credit and egress buffer
  credit: boolean;
  ready: boolean;
  buffer: 0..BUFFER+1;

  -- running window
  closed: orders_t;
  free: orders_t;
  room_used: orders_t;
  due: due_t;
  lag: lag_t;

  -- one table access at a time
  waiting: boolean;
  wait: wait_t;
  slot_taken: boolean;
  slot_early: boolean;

  -- Observers, not in the hardware. They restart at every quiet opening.
  accesses: count_t;
  stalled: boolean;
  capped: count_t;
  behind_epochs: epochs_t;

-- cycle of the running window
function window_cycle(): cycle_t;
begin
  return (cycle + EPOCH - WINDOW_START) % EPOCH;
end;

-- Reset is followed by an empty window already running.
startstate "reset"
begin
  cycle := 0;
  cap := CAP;
  undefine next_cap;
  newest := 0;
  older := 0;
  at_root := false;
  credit := true;
  ready := true;
  buffer := 0;
  closed := 0;
  free := EPOCH;
  room_used := 0;
  due := 0;
  lag := 0;
  waiting := false;
  undefine wait;
  slot_taken := false;
  slot_early := false;
  accesses := 0;
  stalled := false;
  capped := 0;
  undefine behind_epochs;
end;

-- Choices of the environment in one cycle: egress backpressure, a table
-- access arriving, the closed epoch reaching the root, and at the last cycle
-- the orders that the epoch took. An epoch takes orders only when the one two
-- before it has left the root, which stands for the start-of-epoch hold.
ruleset stall: boolean; arrive: boolean; fill: boolean; taken: orders_t do
  rule "cycle"
    (!arrive | (!waiting & !slot_taken))
    & (!fill | (cycle >= 1 & cycle < FILL_LATEST & newest > 0 & !at_root))
    & (taken = 0 | (cycle = EPOCH - 1 & taken <= PORTS * cap & older = 0))
  ==>
  var has_order: boolean;
  var issued: boolean;
  var displaced: boolean;
  var taken_out: boolean;
  var idle: boolean;
  var room: boolean;
  var limit: orders_t;
  var grant: boolean;
  var room_grant: boolean;
  var booked: 0..2;
  var due_slot: 0..1;
  var window_left: 0..EPOCH;
  var free_ahead: 0..EPOCH;
  var need: due_t;
  var reserve: 0..2*EPOCH;
  var load: 0..4*EPOCH;
  var quiet: boolean;
  begin
    -- arrivals
    if newest > 0 & !at_root & (fill | cycle = FILL_LATEST) then
      at_root := true;
    end;
    -- The wait is bounded only for an access that arrives while the lag is
    -- not above 0 and sees no stall, so it is not counted otherwise.
    if arrive then
      waiting := true;
      if lag <= 0 then
        wait := 0;
      end;
    end;

    -- issue, unless a slot granted last cycle takes it
    has_order := older > 0 | (newest > 0 & at_root);
    issued := has_order & ready;
    displaced := slot_early & has_order;
    if issued then
      if older > 0 then
        older := older - 1;
      else
        newest := newest - 1;
        if newest = 0 then
          at_root := false;
        end;
      end;
    end;

    -- egress
    taken_out := !stall & buffer > 0;
    if taken_out then
      buffer := buffer - 1;
    end;
    if issued then
      buffer := buffer + 1;
    end;
    assert buffer <= BUFFER "egress buffer overflow";

    -- grant for the next cycle
    idle := !has_order | !credit;
    room := false;
    if window_cycle() != 0 & window_cycle() < EPOCH - DISTANCE then
      if lag > 0 then
        limit := free / 2;
      else
        limit := free;
      end;
      room := room_used < limit;
    end;
    grant := waiting & (idle | room);
    room_grant := grant & !idle;
    if waiting then
      if grant then
        waiting := false;
        undefine wait;
      elsif stall then
        undefine wait;
      elsif !isundefined(wait) then
        assert wait < WAIT_BOUND "table access waits too long";
        wait := wait + 1;
      end;
    end;

    -- cap of the next epoch, from the figures at the start of the cycle
    if cycle = DECIDE then
      need := 0;
      if lag > 0 then
        need := lag;
      end;
      if waiting then
        need := need + 1;
      end;
      window_left := EPOCH - window_cycle();
      free_ahead := 0;
      if window_left > due then
        free_ahead := window_left - due;
      end;
      reserve := (CAP - cap) * PORTS + free_ahead;
      if need <= reserve then
        next_cap := CAP;
      elsif lag > 0 then
        next_cap := CAP - 2;
      else
        next_cap := CAP - 1;
      end;
    end;

    -- Slots still due from the window before come off the new window's
    -- free slots. The window's first slot passes in its first cycle.
    if cycle = WINDOW_START then
      load := closed + due;
      if load >= EPOCH then
        free := 0;
      else
        free := EPOCH - load;
      end;
      room_used := 0;
      due := due + closed;
      undefine closed;
    elsif room_grant then
      room_used := room_used + 1;
    end;

    -- schedule and lag
    booked := 0;
    if room_grant then
      booked := booked + 1;
    end;
    if displaced then
      booked := booked + 1;
    end;
    due_slot := 0;
    if due > 0 then
      due_slot := 1;
    end;
    due := due - due_slot + booked;
    lag := lag + due_slot - booked;
    if taken_out then
      lag := lag - 1;
    end;
    assert lag <= LAG_LIMIT "lag beyond the orders held";
    assert lag >= -LEAD_LIMIT "stream ahead of its schedule";

    -- credit registers
    slot_taken := grant;
    slot_early := grant & credit & !has_order;
    ready := credit & !grant;
    credit := buffer + 2 <= BUFFER;

    -- observers
    if arrive & accesses < 2 then
      accesses := accesses + 1;
    end;
    if stall then
      stalled := true;
    end;
    if lag <= 0 then
      undefine behind_epochs;
    elsif stall | isundefined(behind_epochs) then
      behind_epochs := 0;
    end;

    -- epoch close
    if cycle = EPOCH - 1 then
      older := older + newest;
      newest := taken;
      at_root := false;
      closed := taken;
      quiet := lag <= 0 & !stall & credit & ready & !waiting & !slot_taken
               & cap = CAP & next_cap = CAP;
      cap := next_cap;
      undefine next_cap;

      if accesses = 0 & !stalled then
        assert cap = CAP "epoch capped with no access and no stall";
      end;
      if accesses <= 1 & !stalled & cap < CAP then
        assert capped < 1 "one access capped two epochs";
        capped := capped + 1;
      end;
      if lag > 0 then
        assert behind_epochs < RECOVERY_EPOCHS "lag not recovered";
        behind_epochs := behind_epochs + 1;
      end;
      if quiet then
        accesses := 0;
        stalled := false;
        capped := 0;
      end;
      cycle := 0;
    else
      cycle := cycle + 1;
    end;
  end;
end;

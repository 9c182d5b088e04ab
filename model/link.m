-- =============================================================================
-- link.m: trigger link ring of three hubs
-- =============================================================================

const
  HUBS          : 3;
  SLOTS         : 2;
  COPIES        : 2;
  STAMPS        : 3;
  EPOCHS        : 4;
  TRIGGERS      : 3;
  REEPOCHS      : 5;
  DROPS         : 1;
  PENDING       : 4;

  -- Originating stops one message short of a full ring. The real link never
  -- stalls a receiver, so a ring full of forwards is a state of the model only.
  RING_ROOM     : HUBS * SLOTS - 1;

  -- Earlier re-epoch rules, kept to replay the counterexamples: ANY_ORIGIN = 1
  -- lets every hub write REEPOCH, BACK_TO_BACK = 1 lets it be written while an
  -- earlier re-epoch is on the ring, HOLD_NEXT = 0 lets a next-epoch trigger
  -- pass unused.
  ANY_ORIGIN    : 0;
  BACK_TO_BACK  : 0;
  HOLD_NEXT     : 1;

type
  hub_t     : 0 .. HUBS - 1;
  stamp_t   : 0 .. STAMPS - 1;
  epoch_t   : 0 .. EPOCHS - 1;
  base_t    : 0 .. REEPOCHS;
  kind_t    : enum { TRIGGER, REEPOCH };

  -- A trigger stamp is held as the event time, the same in every time base,
  -- and base names the time base that it was taken in. For a re-epoch, base
  -- names the time of the hub that sent it.
  message_t : record
    kind   : kind_t;
    epoch  : epoch_t;
    source : hub_t;
    stamp  : stamp_t;
    base   : base_t;
  end;

  link_t : record
    count : 0 .. SLOTS;
    slot  : array [0 .. SLOTS - 1] of message_t;
  end;

  queue_t : record
    count : 0 .. PENDING;
    slot  : array [0 .. PENDING - 1] of message_t;
  end;

  hub_state_t : record
    epoch      : epoch_t;
    base       : base_t;
    old_base   : base_t;
    armed      : boolean;
    arm_stamp  : stamp_t;
    held       : boolean;
    held_stamp : stamp_t;
    held_base  : base_t;
    outbox     : queue_t;
  end;

var
  hub       : array [hub_t] of hub_state_t;
  link      : array [hub_t] of link_t;
  triggers  : 0 .. TRIGGERS;
  reepochs  : 0 .. REEPOCHS;
  drops     : 0 .. DROPS;
  earliest  : stamp_t;

-- =============================================================================
-- Helpers
-- =============================================================================

function upstream(h : hub_t) : hub_t;
begin
  return (h + HUBS - 1) % HUBS;
end;

function in_flight() : 0 .. HUBS * (SLOTS + PENDING);
var total : 0 .. HUBS * (SLOTS + PENDING);
begin
  total := 0;
  for h : hub_t do
    total := total + link[h].count + hub[h].outbox.count;
  end;
  return total;
end;

function reepoch_on_ring() : boolean;
begin
  for h : hub_t do
    for i : 0 .. SLOTS - 1 do
      if i < link[h].count & link[h].slot[i].kind = REEPOCH then
        return true;
      end;
    end;
    for i : 0 .. PENDING - 1 do
      if i < hub[h].outbox.count & hub[h].outbox.slot[i].kind = REEPOCH then
        return true;
      end;
    end;
  end;
  return false;
end;

function quiet() : boolean;
begin
  for h : hub_t do
    if link[h].count > 0 | hub[h].outbox.count > 0 then
      return false;
    end;
  end;
  return true;
end;

procedure push_link(h : hub_t; m : message_t);
begin
  assert link[h].count < SLOTS "link overflow";
  link[h].slot[link[h].count] := m;
  link[h].count := link[h].count + 1;
end;

procedure pop_link(h : hub_t);
begin
  for i : 0 .. SLOTS - 2 do
    link[h].slot[i] := link[h].slot[i + 1];
  end;
  undefine link[h].slot[SLOTS - 1];
  link[h].count := link[h].count - 1;
end;

procedure originate(h : hub_t; m : message_t);
begin
  for c : 1 .. COPIES do
    hub[h].outbox.slot[hub[h].outbox.count] := m;
    hub[h].outbox.count := hub[h].outbox.count + 1;
  end;
end;

-- Stamps are event times, so a correct conversion leaves them as they are. The
-- assertions check that the hub reads each stamp in the base it was taken in.
procedure candidate(h : hub_t; s : stamp_t);
begin
  if !hub[h].armed | s < hub[h].arm_stamp then
    hub[h].armed := true;
    hub[h].arm_stamp := s;
  end;
end;

procedure apply_reepoch(h : hub_t; e : epoch_t; b : base_t);
begin
  assert b > hub[h].base "re-epoch applied twice or out of order";
  hub[h].old_base := hub[h].base;
  hub[h].base := b;
  hub[h].epoch := e;

  -- Held stamp
  if hub[h].held then
    assert hub[h].held_base = b "held stamp released into another time base";
    candidate(h, hub[h].held_stamp);
  end;
  hub[h].held := false;
  undefine hub[h].held_stamp;
  undefine hub[h].held_base;
end;

-- =============================================================================
-- Start
-- =============================================================================

startstate "reset"
begin
  for h : hub_t do
    hub[h].epoch := 0;
    hub[h].base := 0;
    undefine hub[h].old_base;
    hub[h].armed := false;
    undefine hub[h].arm_stamp;
    hub[h].held := false;
    undefine hub[h].held_stamp;
    undefine hub[h].held_base;
    hub[h].outbox.count := 0;
    undefine hub[h].outbox.slot;
    link[h].count := 0;
    undefine link[h].slot;
  end;
  triggers := 0;
  reepochs := 0;
  drops := 0;
  undefine earliest;
end;

-- =============================================================================
-- Local trigger
-- =============================================================================

ruleset h : hub_t; s : stamp_t do
  rule "local trigger arms and originates"
    triggers < TRIGGERS
    & (!hub[h].armed | s < hub[h].arm_stamp)
    & hub[h].outbox.count + COPIES <= PENDING
    & in_flight() + COPIES <= RING_ROOM
  ==>
  var m : message_t;
  begin
    triggers := triggers + 1;
    candidate(h, s);
    if isundefined(earliest) then
      earliest := s;
    elsif s < earliest then
      earliest := s;
    end;

    m.kind := TRIGGER;
    m.epoch := hub[h].epoch;
    m.source := h;
    m.stamp := s;
    m.base := hub[h].base;
    originate(h, m);
  end;
end;

-- =============================================================================
-- Re-epoch written at a hub
-- =============================================================================

ruleset h : hub_t do
  rule "re-epoch written"
    reepochs < REEPOCHS
    & (ANY_ORIGIN = 1 | h = 0)
    & (BACK_TO_BACK = 1 | !reepoch_on_ring())
    & hub[h].outbox.count + COPIES <= PENDING
    & in_flight() + COPIES <= RING_ROOM
  ==>
  var m : message_t;
  begin
    reepochs := reepochs + 1;
    apply_reepoch(h, (hub[h].epoch + 1) % EPOCHS, reepochs);

    m.kind := REEPOCH;
    m.epoch := hub[h].epoch;
    m.source := h;
    undefine m.stamp;
    m.base := hub[h].base;
    originate(h, m);
  end;
end;

-- =============================================================================
-- Originated copy enters the link
-- =============================================================================

ruleset h : hub_t do
  rule "send originated copy"
    hub[h].outbox.count > 0
    & link[h].count < SLOTS
  ==>
  var m : message_t;
  begin
    m := hub[h].outbox.slot[0];

    -- A re-epoch carries the hub time when it enters the transmit FIFO.
    if m.kind = REEPOCH then
      m.base := hub[h].base;
    end;
    push_link(h, m);

    for i : 0 .. PENDING - 2 do
      hub[h].outbox.slot[i] := hub[h].outbox.slot[i + 1];
    end;
    undefine hub[h].outbox.slot[PENDING - 1];
    hub[h].outbox.count := hub[h].outbox.count - 1;
  end;
end;

-- =============================================================================
-- Receive
-- =============================================================================

ruleset h : hub_t do
  rule "CRC error drops the message"
    link[upstream(h)].count > 0
    & drops < DROPS
  ==>
  begin
    drops := drops + 1;
    pop_link(upstream(h));
  end;

  -- The outbox is the part of the transmit FIFO that the link cannot hold yet,
  -- so a forward waits behind it.
  rule "receive"
    link[upstream(h)].count > 0
    & (link[upstream(h)].slot[0].source = h
       | (link[h].count < SLOTS & hub[h].outbox.count = 0))
  ==>
  var m : message_t;
  var previous : epoch_t;
  var next : epoch_t;
  begin
    m := link[upstream(h)].slot[0];
    pop_link(upstream(h));
    previous := (hub[h].epoch + EPOCHS - 1) % EPOCHS;
    next := (hub[h].epoch + 1) % EPOCHS;

    if m.source != h then

      -- Trigger
      if m.kind = TRIGGER then
        if m.epoch = hub[h].epoch then
          assert m.base = hub[h].base "trigger stamp read in another time base";
          candidate(h, m.stamp);
        elsif m.epoch = previous then
          assert !isundefined(hub[h].old_base) & m.base = hub[h].old_base
            "previous-epoch stamp converted by another re-epoch's offset";
          candidate(h, m.stamp);
        elsif m.epoch = next & HOLD_NEXT = 1 then
          if !hub[h].held | m.stamp < hub[h].held_stamp then
            hub[h].held := true;
            hub[h].held_stamp := m.stamp;
            hub[h].held_base := m.base;
          end;
        else
          error "trigger from an epoch that is not acted on";
        end;
      end;

      -- Re-epoch
      if m.kind = REEPOCH then
        if m.epoch != hub[h].epoch then
          apply_reepoch(h, m.epoch, m.base);
        end;
        m.base := hub[h].base;
      end;

      push_link(h, m);
    end;
  end;
end;

-- =============================================================================
-- End of run
-- =============================================================================

-- An empty ring is a proper end, so it gets a rule of its own and only a stuck
-- state with messages left counts as a deadlock.
rule "ring empty"
  quiet()
==>
begin
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "every hub ends armed with the earliest stamp"
  quiet() ->
    forall h : hub_t do
      (isundefined(earliest) -> !hub[h].armed)
      & (!isundefined(earliest) -> hub[h].armed & hub[h].arm_stamp = earliest)
    end;

invariant "epochs and times agree once the ring is empty"
  quiet() ->
    forall h : hub_t do
      hub[h].epoch = hub[0].epoch & hub[h].base = hub[0].base
    end;

invariant "no stamp is held once the ring is empty"
  quiet() -> forall h : hub_t do !hub[h].held end;

invariant "an armed hub holds a defined stamp"
  forall h : hub_t do
    hub[h].armed -> !isundefined(hub[h].arm_stamp)
  end;

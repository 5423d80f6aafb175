-- The B-to-A data direction is the mirror image and is left out. A keeps the
-- transmitter and B the receiver, and both run the INIT/READY/UP machine with
-- session numbers. Fields named as ghosts exist only to check the model.

const
  WINDOW: 2;                 -- unacknowledged flits, half of MODULUS
  MODULUS: 4;                -- sequence numbers
  SIZE: 1;                   -- receive buffer slots, RX_SIZE_VC0
  LIMIT_MODULUS: 4;          -- credit limits and credits spent
  DEPTH: 2;                  -- headers in flight each way
  COUNTS: 4;                 -- values of the restart count, as in the design
  RESETS: 3;                 -- core resets in one run, both ends together
  RESETS_PER_END: 3;
  FULL_RESETS: 1;            -- of those, resets of both domains or power cycles of one end

  -- Rules for the count after a core reset. By default it restarts from a base that
  -- advances at every core reset, as the design does with the count of core resets.
  KEEP_COUNT: false;         -- a core reset advances the count instead
  CLEAR_COUNT: false;        -- a core reset clears the count, must fail

  -- Rules for an end whose far end may still hold its session. By default a core reset never
  -- leaves the end in the session it held before, and an end in INIT renews its count on ACK
  -- or NAK that echoes its session.
  REPEAT_SESSION: false;     -- a core reset may take the session held before it
  NO_RENEW: false;           -- INIT ignores ACK and NAK, must fail

  -- Earlier schemes and broken variants, each must fail
  FIRST_HANDSHAKE: false;    -- INIT/READY on the code alone, no session numbers
  THREE_CODE: false;         -- INIT goes straight to UP, no READY code
  UP_ON_ACK: true;           -- with the above, READY goes UP on ACK and NAK too
  FULL_LIMIT: false;         -- limit at INIT ignores flits the fabric still holds
  NO_REPLAY_TIMER: false;    -- only a NAK starts a replay

type
  seq_t: 0..MODULUS-1;
  index_t: 0..2*MODULUS-1;
  limit_t: 0..LIMIT_MODULUS-1;
  count_t: 0..COUNTS-1;
  session_t: 0..2*COUNTS-1;  -- epoch * COUNTS + count
  era_t: 0..4*RESETS;        -- sessions taken since the start
  life_t: 0..RESETS;         -- core resets since the start
  held_t: 0..SIZE;
  side_t: enum { A_SIDE, B_SIDE };
  reset_t: enum { CORE, BOTH, POWER };   -- core alone, both domains, power cycle of the end
  state_t: enum { INIT_STATE, READY_STATE, UP_STATE };
  code_t: enum { ACK, NAK, INIT, READY };
  action_t: enum { KEEP, GO_UP, TAKE_DATA, RESTART, RENEW };

  message_t: record
    code: code_t;
    session: session_t;
    echo: session_t;
    valid: boolean;
    seq: seq_t;
    ack: seq_t;
    limit: limit_t;
    life: life_t;            -- ghost, core resets of the sender
    era: era_t;              -- ghost, session of A that sent the flit
    peer_era: era_t;         -- ghost, session of B that A had taken
    index: index_t;          -- ghost, position of the flit in its session
  end;

  channel_t: record
    count: 0..DEPTH;
    slot: array [0..DEPTH-1] of message_t;
  end;

  end_t: record
    state: state_t;
    epoch: 0..1;
    count: count_t;
    base: count_t;
    seen: session_t;
    era: era_t;              -- ghost
    seen_era: era_t;         -- ghost
    resets: life_t;          -- ghost
    known: life_t;           -- ghost, far-end resets taken
  end;

  sender_t: record
    next: seq_t;
    oldest: seq_t;
    read: seq_t;
    limit: limit_t;
    spent: limit_t;
    buffer: array [seq_t] of index_t;
    created: index_t;        -- ghost
  end;

  receiver_t: record
    expected: seq_t;
    nak_owed: boolean;
    nak_blocked: boolean;
    base: limit_t;
    returned: limit_t;
    held: held_t;
    delivered: index_t;      -- ghost
    bound: boolean;          -- ghost
    source: era_t;           -- ghost, session of A accepted from
  end;

var
  hand: array [side_t] of end_t;
  a: sender_t;
  b: receiver_t;
  ab: channel_t;
  ba: channel_t;
  resets: 0..RESETS;         -- ghost
  full_resets: 0..FULL_RESETS;

-- CHANNELS

procedure push(var channel: channel_t; message: message_t);
begin
  assert channel.count < DEPTH "push into a full channel";
  channel.slot[channel.count] := message;
  channel.count := channel.count + 1;
end;

procedure pop(var channel: channel_t);
begin
  for i: 0..DEPTH-2 do
    channel.slot[i] := channel.slot[i+1];
  end;
  undefine channel.slot[DEPTH-1];
  channel.count := channel.count - 1;
end;

function distance(start: seq_t; finish: seq_t): seq_t;
begin
  return (finish + MODULUS - start) % MODULUS;
end;

function credit(): limit_t;
var available: limit_t;
begin
  available := (a.limit + LIMIT_MODULUS - a.spent) % LIMIT_MODULUS;
  if available >= LIMIT_MODULUS / 2 then
    return 0;
  end;
  return available;
end;

function session(e: end_t): session_t;
begin
  return e.epoch * COUNTS + e.count;
end;

-- HEADERS

procedure fill(side: side_t; var message: message_t);
begin
  undefine message;
  message.valid := false;
  message.session := session(hand[side]);
  message.echo := hand[side].seen;
  message.life := hand[side].resets;
  message.era := hand[side].era;
  switch hand[side].state
    case INIT_STATE: message.code := INIT;
    case READY_STATE: message.code := READY;
    case UP_STATE: message.code := ACK;
  end;
end;

procedure take(var e: end_t; message: message_t);
begin
  e.seen := message.session;
  e.seen_era := message.era;
  e.known := message.life;
end;

-- State machine of interface.rst, common to both ends. It returns what the
-- header means for the data path.
procedure handshake(var e: end_t; message: message_t; var action: action_t);
begin
  action := KEEP;

  if FIRST_HANDSHAKE | THREE_CODE then
    switch e.state
    case INIT_STATE:
      if message.code = INIT | message.code = READY then
        take(e, message);
        if THREE_CODE then e.state := UP_STATE; else e.state := READY_STATE; end;
      end;
    case READY_STATE:
      switch message.code
      case READY:
        take(e, message);
        e.state := UP_STATE;
      case ACK, NAK:
        if UP_ON_ACK then take(e, message); e.state := UP_STATE; end;
      case INIT:
        if THREE_CODE then error "INIT reached an end in READY with three codes"; end;
      end;
    case UP_STATE:
      switch message.code
      case INIT:
        action := RESTART;
      case READY:
        if THREE_CODE then error "READY reached an end with three codes"; end;
      case ACK, NAK:
        action := TAKE_DATA;
      end;
    end;
    return;
  end;

  switch e.state
  case INIT_STATE:
    if message.code = INIT | message.code = READY then
      take(e, message);
      e.state := READY_STATE;
    elsif !NO_RENEW & message.echo = session(e) then
      action := RENEW;
    end;

  case READY_STATE:
    if message.code != INIT & message.echo = session(e) then
      take(e, message);
      e.state := UP_STATE;
      action := GO_UP;
    elsif message.code != ACK & message.code != NAK & message.session != e.seen then
      take(e, message);
    end;

  case UP_STATE:
    if message.session != e.seen then
      action := RESTART;
    elsif message.code = ACK | message.code = NAK then
      action := TAKE_DATA;
    end;
  end;
end;

-- STATE ENTRY

procedure enter_init(side: side_t);
begin
  hand[side].state := INIT_STATE;

  if side = A_SIDE then
    a.next := 0;
    a.oldest := 0;
    a.read := 0;
    a.limit := 0;
    a.spent := 0;
    undefine a.buffer;
    a.created := 0;
  else
    b.expected := 0;
    b.nak_owed := false;
    b.nak_blocked := false;
    b.returned := 0;

    -- Flits still in the fabric return their credit after the restart, so
    -- the limit must start that many slots below the buffer size.
    if FULL_LIMIT then
      b.base := SIZE;
    else
      b.base := (LIMIT_MODULUS + SIZE - b.held) % LIMIT_MODULUS;
    end;

    b.delivered := 0;
    b.bound := false;
    undefine b.source;
  end;
end;

-- A restart is legal only on a header sent after a core reset of the far end
-- that this end has not yet taken, so each reset restarts the far end once.
procedure restart(side: side_t; message: message_t);
begin
  if message.life <= hand[side].known then
    error "restart without a core reset of the far end to cause it";
  end;
  hand[side].count := (hand[side].count + 1) % COUNTS;
  hand[side].era := hand[side].era + 1;
  enter_init(side);
end;

-- A far end UP in the end's session from before a reset takes its INIT as old.
procedure renew(side: side_t);
begin
  hand[side].count := (hand[side].count + 1) % COUNTS;
  hand[side].era := hand[side].era + 1;
end;

-- A register reset with the core reset clears the epoch and the base, as at power-on. An end
-- that would take again the session it held takes the next count. After a power cycle the end
-- no longer knows that session.
procedure core_reset(side: side_t; kind: reset_t);
var held: session_t;
begin
  resets := resets + 1;
  hand[side].resets := hand[side].resets + 1;
  held := session(hand[side]);
  if kind != CORE then
    hand[side].epoch := 0;
    hand[side].base := 0;
    hand[side].count := 0;
  else
    hand[side].epoch := 1 - hand[side].epoch;
    if KEEP_COUNT then
      hand[side].count := (hand[side].count + 1) % COUNTS;
    elsif CLEAR_COUNT then
      hand[side].count := 0;
    else
      hand[side].base := (hand[side].base + 1) % COUNTS;
      hand[side].count := hand[side].base;
    end;
  end;
  if !REPEAT_SESSION & kind != POWER & session(hand[side]) = held then
    hand[side].count := (hand[side].count + 1) % COUNTS;
  end;
  hand[side].seen := 0;
  undefine hand[side].seen_era;
  hand[side].known := 0;
  hand[side].era := hand[side].era + 1;
  enter_init(side);
end;

startstate
begin
  undefine hand;
  undefine a;
  undefine b;
  undefine ab;
  undefine ba;
  ab.count := 0;
  ba.count := 0;
  for side: side_t do
    hand[side].epoch := 0;
    hand[side].count := 0;
    hand[side].base := 0;
    hand[side].seen := 0;
    hand[side].era := 0;
    hand[side].resets := 0;
    hand[side].known := 0;
    hand[side].state := INIT_STATE;
  end;
  b.held := 0;
  enter_init(A_SIDE);
  enter_init(B_SIDE);
  resets := 0;
  full_resets := 0;
end;

-- CORE RESETS

-- Both ends are UP in each other's session, and every header in flight is an ACK or NAK of
-- those sessions, so the link has been UP for a round trip. A reset of both domains is taken
-- only then: after an earlier session change of the end, or during a handshake, the far end
-- can still send or echo an older session, which the cleared base may repeat.
function current(message: message_t; sender: side_t; receiver: side_t): boolean;
begin
  return (message.code = ACK | message.code = NAK)
         & message.session = session(hand[sender]) & message.echo = session(hand[receiver]);
end;

function settled(): boolean;
begin
  if hand[A_SIDE].state != UP_STATE | hand[B_SIDE].state != UP_STATE then return false; end;
  for i: 0..DEPTH-1 do
    if i < ab.count then
      if !current(ab.slot[i], A_SIDE, B_SIDE) then return false; end;
    end;
    if i < ba.count then
      if !current(ba.slot[i], B_SIDE, A_SIDE) then return false; end;
    end;
  end;
  return true;
end;

ruleset side: side_t; kind: reset_t do
  rule "core reset"
    resets < RESETS & hand[side].resets < RESETS_PER_END
    & (kind = CORE | (full_resets < FULL_RESETS & settled()))
  ==>
  begin
    -- The fabric drains its receive buffer before the reset ends.
    if side = B_SIDE then
      b.held := 0;
    end;
    if kind != CORE then
      full_resets := full_resets + 1;
    end;
    core_reset(side, kind);
  end;
end;

-- A TRANSMITTER

rule "a sends header"
  ab.count < DEPTH
==>
var message: message_t;
begin
  fill(A_SIDE, message);
  push(ab, message);
end;

rule "a sends new flit"
  hand[A_SIDE].state = UP_STATE & ab.count < DEPTH & a.read = a.next
  & distance(a.oldest, a.next) < WINDOW & credit() > 0
==>
var message: message_t;
begin
  fill(A_SIDE, message);
  message.peer_era := hand[A_SIDE].seen_era;
  message.valid := true;
  message.seq := a.next;
  message.index := a.created;
  push(ab, message);

  a.buffer[a.next] := a.created;
  a.created := (a.created + 1) % (2 * MODULUS);
  a.next := (a.next + 1) % MODULUS;
  a.read := a.next;
  a.spent := (a.spent + 1) % LIMIT_MODULUS;
end;

rule "a replays flit"
  hand[A_SIDE].state = UP_STATE & ab.count < DEPTH & a.read != a.next
==>
var message: message_t;
begin
  fill(A_SIDE, message);
  message.peer_era := hand[A_SIDE].seen_era;
  message.valid := true;
  message.seq := a.read;
  message.index := a.buffer[a.read];
  push(ab, message);
  a.read := (a.read + 1) % MODULUS;
end;

rule "a replay timeout"
  !NO_REPLAY_TIMER & hand[A_SIDE].state = UP_STATE & a.oldest != a.next & a.read != a.oldest
==>
begin
  a.read := a.oldest;
end;

-- A RECEIVES HEADERS

rule "a receives header"
  ba.count > 0
==>
var message: message_t;
var action: action_t;
var window: seq_t;
begin
  message := ba.slot[0];
  pop(ba);
  handshake(hand[A_SIDE], message, action);

  switch action
  case KEEP:
  case RESTART:
    restart(A_SIDE, message);
  case RENEW:
    renew(A_SIDE);
  case GO_UP, TAKE_DATA:
    window := distance(a.oldest, a.next);
    if distance(a.oldest, message.ack) > window then
      error "acknowledgment outside the window reached A in UP";
    end;
    a.limit := message.limit;

    -- An acknowledgment past the read pointer moves it to the new oldest flit.
    if distance(a.oldest, a.read) < distance(a.oldest, message.ack) then
      a.read := message.ack;
    end;
    a.oldest := message.ack;
    if message.code = NAK then
      a.read := message.ack;
    end;
    for s: seq_t do
      if distance(a.oldest, s) >= distance(a.oldest, a.next) then
        undefine a.buffer[s];
      end;
    end;
  end;
end;

rule "a loses header"
  ba.count > 0
==>
begin
  pop(ba);
end;

-- B RECEIVER

procedure gap();
begin
  if !b.nak_blocked then
    b.nak_owed := true;
    b.nak_blocked := true;
  end;
end;

rule "b receives header"
  ab.count > 0
==>
var message: message_t;
var action: action_t;
var ahead: seq_t;
begin
  message := ab.slot[0];
  pop(ab);

  -- A sends INIT, READY and ACK only, because it has no data to acknowledge.
  if message.code = NAK then
    error "NAK from A";
  end;

  handshake(hand[B_SIDE], message, action);

  -- The flit of the header that takes B to UP is dropped without a NAK.
  switch action
  case KEEP, GO_UP:
  case RESTART:
    restart(B_SIDE, message);
  case RENEW:
    renew(B_SIDE);
  case TAKE_DATA:
    if message.valid then
      ahead := distance(b.expected, message.seq);
      if ahead = 0 then
        if b.held = SIZE then
          error "receive buffer overrun";
        end;
        if message.peer_era != hand[B_SIDE].era then
          error "flit sent to an earlier session of B accepted";
        end;
        if b.bound & message.era != b.source then
          error "flits of two sessions of A accepted in one session of B";
        end;
        if message.index != b.delivered then
          error "flit lost, repeated or out of order";
        end;
        b.bound := true;
        b.source := message.era;
        b.delivered := (b.delivered + 1) % (2 * MODULUS);
        b.held := b.held + 1;
        b.expected := (b.expected + 1) % MODULUS;
        b.nak_blocked := false;
      elsif ahead < MODULUS / 2 then
        gap();
      end;
    end;
  end;
end;

rule "b loses flit"
  ab.count > 0
==>
begin
  pop(ab);
  if hand[B_SIDE].state = UP_STATE then
    gap();
  end;
end;

rule "b sends header"
  ba.count < DEPTH
==>
var message: message_t;
begin
  fill(B_SIDE, message);
  if hand[B_SIDE].state = UP_STATE & b.nak_owed then
    message.code := NAK;
    b.nak_owed := false;
  end;
  message.ack := b.expected;
  message.limit := (b.base + b.returned) % LIMIT_MODULUS;
  push(ba, message);
end;

rule "b fabric returns credit"
  b.held > 0
==>
begin
  b.held := b.held - 1;
  b.returned := (b.returned + 1) % LIMIT_MODULUS;
end;

-- PROPERTIES

invariant "credit of A never above the buffer size"
  hand[A_SIDE].state = UP_STATE -> credit() <= SIZE;

invariant "both ends UP only in each other's session"
  hand[A_SIDE].state = UP_STATE & hand[B_SIDE].state = UP_STATE
  -> hand[A_SIDE].seen = session(hand[B_SIDE]) & hand[B_SIDE].seen = session(hand[A_SIDE])
     & hand[A_SIDE].known = hand[B_SIDE].resets & hand[B_SIDE].known = hand[A_SIDE].resets;

liveness "both ends reach UP"
  hand[A_SIDE].state = UP_STATE & hand[B_SIDE].state = UP_STATE;

liveness "unacknowledged flits drain in UP"
  hand[A_SIDE].state = UP_STATE & hand[B_SIDE].state = UP_STATE
  & a.oldest = a.next & a.created != 0;

-- Writes leave for the far end at once and wait in the network until their
-- acknowledgment arrives. Every field of net is a ghost except the tag.

const
  LANES: 2;
  PEERS: 2;
  ENTRIES: 3;
  COUNT_MAX: 3;              -- 2-bit count
  DEPTH: 2;                  -- hold queue
  NET: 4;                    -- writes awaiting acknowledgment
  RESETS: 1;

  -- Broken variants, each must fail
  EARLY_LOOKUP: false;       -- head looks up its peer in the cycle it is accepted
  FREE_IGNORES_PENDING: false;
  READY_IGNORES_PENDING: false;

type
  lane_t: 0..LANES-1;
  peer_t: 0..PEERS-1;
  entry_t: 0..ENTRIES-1;
  count_t: 0..COUNT_MAX;
  slot_t: 0..DEPTH-1;
  net_t: 0..NET-1;
  input_t: enum { IDLE, WRITE0, WRITE1, ATOMIC0, ATOMIC1 };

  tag_t: record
    entry: entry_t;
    epoch: boolean;
    peer: peer_t;            -- ghost
  end;

  write_t: record
    valid: boolean;
    tag: tag_t;
    older: array [slot_t] of boolean;  -- ghost, accepted before queue slot
  end;

  atomic_t: record
    peer: peer_t;
    eligible: boolean;
  end;

var
  count: array [entry_t] of count_t;
  owner: array [entry_t] of peer_t;
  pending: array [entry_t] of 0..LANES;  -- increments between lookup and add
  decrement: array [entry_t] of boolean; -- decoded acknowledgment
  ack_valid: boolean;                    -- tracker input register
  ack_tag: tag_t;
  queue: array [slot_t] of atomic_t;
  held: 0..DEPTH;
  epoch: boolean;
  ready_write: boolean;
  ready_atomic: boolean;
  net: array [net_t] of write_t;
  resets: 0..RESETS;

-- HELPERS

function in_use(e: entry_t): boolean;
begin
  if FREE_IGNORES_PENDING then
    return count[e] > 0;
  end;
  return count[e] > 0 | pending[e] > 0;
end;

function is_write(x: input_t): boolean;
begin
  return x = WRITE0 | x = WRITE1;
end;

function is_atomic(x: input_t): boolean;
begin
  return x = ATOMIC0 | x = ATOMIC1;
end;

function peer_of(x: input_t): peer_t;
begin
  if x = WRITE0 | x = ATOMIC0 then return 0; end;
  return 1;
end;

function free_net(): 0..NET;
var n: 0..NET;
begin
  n := 0;
  for i: net_t do
    if !net[i].valid then n := n + 1; end;
  end;
  return n;
end;

procedure clear_core();
begin
  for e: entry_t do
    count[e] := 0;
    undefine owner[e];
    pending[e] := 0;
    decrement[e] := false;
  end;
  ack_valid := false;
  undefine ack_tag;
  undefine queue;
  held := 0;
  ready_write := false;
  ready_atomic := false;
end;

startstate
begin
  clear_core();
  epoch := false;
  resets := 0;
  for i: net_t do
    undefine net[i];
    net[i].valid := false;
  end;
end;

-- CORE RESET

-- Writes already sent stay in the network, and their acknowledgments come
-- back with the old epoch.
rule "core reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  clear_core();
  epoch := !epoch;
  for i: net_t do
    if net[i].valid then
      for q: slot_t do net[i].older[q] := false; end;
    end;
  end;
end;

-- ONE CYCLE

ruleset lane0: input_t; lane1: input_t; arrival: 0..NET; credit: boolean do
rule "cycle"
  -- lanes present only with ready, the network takes every write
  (!is_write(lane0) | ready_write) & (!is_write(lane1) | ready_write)
  & (!is_atomic(lane0) | ready_atomic) & (!is_atomic(lane1) | ready_atomic)
  & !(is_atomic(lane0) & is_atomic(lane1))
  & (arrival = NET | net[arrival].valid)
==>
var lanes: array [lane_t] of input_t;
var next_count: array [entry_t] of 0..COUNT_MAX + LANES;
var next_pending: array [entry_t] of 0..LANES;
var next_decrement: array [entry_t] of boolean;
var hit: array [lane_t] of 0..ENTRIES;
var found: 0..ENTRIES;
var eligible_now: boolean;
var writes: 0..LANES;
var n: 0..NET;
var placed: array [lane_t] of 0..NET;
begin
  lanes[0] := lane0;
  lanes[1] := lane1;

  writes := 0;
  for l: lane_t do
    if is_write(lanes[l]) then writes := writes + 1; end;
  end;
  assume "network has room" writes <= free_net();

  -- COUNT ADD
  for e: entry_t do
    if decrement[e] & count[e] + pending[e] = 0 then
      error "acknowledgment takes a count below zero";
    end;
    next_count[e] := count[e] + pending[e] - (decrement[e] ? 1 : 0);
    if next_count[e] > COUNT_MAX then
      error "count wraps";
    end;
    next_pending[e] := 0;
  end;

  -- WRITE LOOKUP AND ALLOCATION
  for l: lane_t do
    hit[l] := ENTRIES;
    if is_write(lanes[l]) then
      for e: entry_t do
        if hit[l] = ENTRIES & in_use(e) & owner[e] = peer_of(lanes[l]) then
          hit[l] := e;
        end;
      end;
      if hit[l] = ENTRIES then
        -- two lanes with one new peer share the entry
        for k: lane_t do
          if k < l & is_write(lanes[k]) & peer_of(lanes[k]) = peer_of(lanes[l]) then
            hit[l] := hit[k];
          end;
        end;
      end;
      if hit[l] = ENTRIES then
        for e: entry_t do
          if hit[l] = ENTRIES & !in_use(e) & next_pending[e] = 0 then
            hit[l] := e;
          end;
        end;
        if hit[l] = ENTRIES then
          error "write accepted with no free entry";
        end;
        if count[hit[l]] > 0 | pending[hit[l]] > 0 then
          error "entry taken while its count or pending increments are not zero";
        end;
        owner[hit[l]] := peer_of(lanes[l]);
      end;
      next_pending[hit[l]] := next_pending[hit[l]] + 1;
    end;
  end;

  -- ACKNOWLEDGMENT DECODE
  for e: entry_t do
    next_decrement[e] := false;
  end;
  if ack_valid then
    if ack_tag.epoch = epoch & in_use(ack_tag.entry) then
      if owner[ack_tag.entry] != ack_tag.peer then
        error "acknowledgment decrements an entry of another peer";
      end;
      next_decrement[ack_tag.entry] := true;
    end;
  end;

  -- ACKNOWLEDGMENT ARRIVAL
  if arrival = NET then
    ack_valid := false;
    undefine ack_tag;
  else
    ack_valid := true;
    ack_tag := net[arrival].tag;
    undefine net[arrival];
    net[arrival].valid := false;
  end;

  -- RELEASE
  if held > 0 then
    eligible_now := queue[0].eligible;
    if !eligible_now then
      found := ENTRIES;
      for e: entry_t do
        if in_use(e) & owner[e] = queue[0].peer then found := e; end;
      end;
      eligible_now := found = ENTRIES;
    end;

    if eligible_now & credit then
      for i: net_t do
        if net[i].valid & net[i].older[0] then
          error "atomic released before an earlier write to its peer is acknowledged";
        end;
      end;
      for i: net_t do
        if net[i].valid then
          for q: slot_t do
            if q < DEPTH - 1 then
              net[i].older[q] := net[i].older[q+1];
            else
              net[i].older[q] := false;
            end;
          end;
        end;
      end;
      for q: slot_t do
        if q < DEPTH - 1 then queue[q] := queue[q+1]; end;
      end;
      undefine queue[DEPTH-1];
      held := held - 1;
    else
      queue[0].eligible := eligible_now;
    end;
  end;

  -- WRITES LEAVE
  -- Writes in the network before this cycle are older than any atomic now.
  for l: lane_t do
    placed[l] := NET;
    if is_write(lanes[l]) then
      n := NET;
      for i: net_t do
        if n = NET & !net[i].valid then n := i; end;
      end;
      net[n].valid := true;
      net[n].tag.entry := hit[l];
      net[n].tag.epoch := epoch;
      net[n].tag.peer := peer_of(lanes[l]);
      for q: slot_t do net[n].older[q] := false; end;
      placed[l] := n;
    end;
  end;

  -- ATOMIC ACCEPTANCE
  for l: lane_t do
    if is_atomic(lanes[l]) then
      if held = DEPTH then
        error "atomic accepted into a full queue";
      end;
      queue[held].peer := peer_of(lanes[l]);
      queue[held].eligible := false;

      -- Broken variant: the new head looks up its peer at once and misses
      -- the writes of this cycle on lower lanes.
      if EARLY_LOOKUP & held = 0 then
        found := ENTRIES;
        for e: entry_t do
          if in_use(e) & owner[e] = peer_of(lanes[l]) then found := e; end;
        end;
        queue[held].eligible := found = ENTRIES;
      end;
      for i: net_t do
        -- writes on higher lanes of this cycle are not older, and writes from
        -- before a core reset are not ordered
        if net[i].valid & net[i].tag.epoch = epoch & net[i].tag.peer = peer_of(lanes[l]) & !(l = 0 & placed[1] = i) then
          net[i].older[held] := true;
        end;
      end;
      held := held + 1;
    end;
  end;

  -- REGISTERS
  for e: entry_t do
    count[e] := next_count[e];
    pending[e] := next_pending[e];
    decrement[e] := next_decrement[e];
    if count[e] = 0 & pending[e] = 0 then undefine owner[e]; end;
  end;

  -- READY
  n := 0;
  for e: entry_t do
    if !in_use(e) then n := n + 1; end;
  end;
  ready_write := n >= LANES;
  for e: entry_t do
    if READY_IGNORES_PENDING then
      if count[e] + LANES > COUNT_MAX then ready_write := false; end;
    else
      if count[e] + pending[e] + LANES > COUNT_MAX then ready_write := false; end;
    end;
  end;
  ready_atomic := held < DEPTH;
end;
end;

-- PROPERTIES

liveness "acknowledgments drain and the queue empties"
  held = 0 & free_net() = NET & ack_valid = false;

-- Ring messages of the retransmit timeout engine, one event at a time.
--
-- Sizes: one path, a ring of 4 slots per path (32 in the design) and
-- epochs modulo 4 (128), so a TSN is modulo 16 (4096). The send window of
-- the send window is scaled to the ring (TSN n waits for TSN n-4). The network holds
-- at most 2 ACKs per path. Ages are left out: any head may time out at any
-- visit, which covers every timeout setting. Queueing inside the engine is
-- left out too (each message acts on the ring in one step), since the
-- pipeline model covers it. Neither an ACK in the network nor a request in
-- the expiry queue outlives 16 more TSNs of its path, the scaled form of the
-- 12-bit TSN wrap.

const
  PATH_COUNT: 1;
  SLOT_COUNT: 4;
  EPOCH_COUNT: 4;
  TSN_COUNT: 16;
  NET_SIZE: 2;

  -- Design choices. Each fault copy flips one of them.
  WINDOW_BY_SLOT: true;
  RESEND_NEW_TSN: true;
  ACK_CHECKS_EPOCH: true;
  BIST_CLEARS_VALID: true;
  BIST_RELEASES_WINDOW: true;

type
  path_t: scalarset(PATH_COUNT);
  slot_t: 0..SLOT_COUNT-1;
  epoch_t: 0..EPOCH_COUNT-1;
  tsn_t: 0..TSN_COUNT-1;
  count_t: 0..NET_SIZE;
  rank_t: 0..SLOT_COUNT;

  -- rank and sent are checker state, not ring contents
  entry_t: record
    valid: boolean;
    epoch: epoch_t;
    resend: boolean;
    rank: rank_t;
    sent: boolean;
  end;

  request_t: record
    valid: boolean;
    path: path_t;
    tsn: tsn_t;
  end;

var
  ring: array[path_t] of array[slot_t] of entry_t;
  head: array[path_t] of slot_t;
  expiry_queue: request_t;

  next_tsn: array[path_t] of tsn_t;
  held: array[path_t] of array[slot_t] of boolean;
  resend_due: array[path_t] of boolean;
  resend_tsn: array[path_t] of tsn_t;

  network: array[path_t] of array[tsn_t] of count_t;

function slot_of(t: tsn_t): slot_t;
begin
  return t % SLOT_COUNT;
end;

function epoch_of(t: tsn_t): epoch_t;
begin
  return t / SLOT_COUNT;
end;

function in_flight(p: path_t): count_t;
var total: 0..TSN_COUNT*NET_SIZE;
begin
  total := 0;
  for t: tsn_t do
    total := total + network[p][t];
  end;
  return total;
end;

-- The sender's most recent TSN in a slot is within SLOT_COUNT of next_tsn.
function is_latest(p: path_t; t: tsn_t): boolean;
begin
  return (next_tsn[p] + TSN_COUNT - 1 - t) % TSN_COUNT < SLOT_COUNT;
end;

function window_open(p: path_t; t: tsn_t): boolean;
begin
  if WINDOW_BY_SLOT then
    return !held[p][slot_of(t)];
  else
    return exists s: slot_t do !held[p][s] end;
  end;
end;

-- First valid slot at or after the head pointer
function head_slot(p: path_t): slot_t;
var s: slot_t;
begin
  s := head[p];
  for i: slot_t do
    if ring[p][s].valid then
      return s;
    end;
    s := (s + 1) % SLOT_COUNT;
  end;
  error "head search on an empty ring";
end;

function ring_busy(p: path_t): boolean;
begin
  return exists s: slot_t do ring[p][s].valid end;
end;

procedure free_entry(p: path_t; s: slot_t);
begin
  undefine ring[p][s];
  ring[p][s].valid := false;
end;

procedure release(p: path_t; t: tsn_t);
begin
  if is_latest(p, t) then
    held[p][slot_of(t)] := false;
  end;
end;

-- Ring write at the send
procedure track(p: path_t; t: tsn_t; resend: boolean);
var s: slot_t;
begin
  s := slot_of(t);
  assert !ring[p][s].valid "legal send refused as an overrun";

  for i: slot_t do
    if ring[p][i].valid & ring[p][i].rank < SLOT_COUNT then
      ring[p][i].rank := ring[p][i].rank + 1;
    end;
  end;

  ring[p][s].valid := true;
  ring[p][s].epoch := epoch_of(t);
  ring[p][s].resend := resend;
  ring[p][s].rank := 0;
  ring[p][s].sent := true;
  head[p] := (s + 1) % SLOT_COUNT;
end;

startstate "reset"
begin
  for p: path_t do
    for s: slot_t do
      free_entry(p, s);
      held[p][s] := false;
    end;
    head[p] := 0;
    next_tsn[p] := 0;
    resend_due[p] := false;
    undefine resend_tsn[p];
    for t: tsn_t do
      network[p][t] := 0;
    end;
  end;
  undefine expiry_queue;
  expiry_queue.valid := false;
end;

-- New data or a retransmission takes the next TSN. A packet may be lost.
ruleset p: path_t; resend: boolean; lost: boolean do
  rule "send"
    (resend -> resend_due[p]) &
    (RESEND_NEW_TSN | !resend) &
    window_open(p, next_tsn[p]) &
    network[p][next_tsn[p]] = 0 &
    !(expiry_queue.valid & expiry_queue.path = p & expiry_queue.tsn = next_tsn[p]) &
    (lost | in_flight(p) < NET_SIZE)
  ==>
  var t: tsn_t;
  begin
    t := next_tsn[p];
    track(p, t, resend);
    held[p][slot_of(t)] := true;
    next_tsn[p] := (t + 1) % TSN_COUNT;
    if resend then
      resend_due[p] := false;
      undefine resend_tsn[p];
    end;
    if !lost then
      network[p][t] := network[p][t] + 1;
    end;
  end;
end;

-- Retransmission that reuses the TSN it repeats
ruleset p: path_t; lost: boolean do
  rule "resend with the same TSN"
    !RESEND_NEW_TSN &
    resend_due[p] &
    !held[p][slot_of(resend_tsn[p])] &
    (lost | in_flight(p) < NET_SIZE)
  ==>
  var t: tsn_t;
  begin
    t := resend_tsn[p];
    track(p, t, true);
    held[p][slot_of(t)] := true;
    resend_due[p] := false;
    undefine resend_tsn[p];
    if !lost then
      network[p][t] := network[p][t] + 1;
    end;
  end;
end;

-- Network: duplicate, lose, deliver in any order
ruleset p: path_t; t: tsn_t do
  rule "duplicate ACK"
    network[p][t] > 0 & in_flight(p) < NET_SIZE
  ==>
  begin
    network[p][t] := network[p][t] + 1;
  end;

  rule "lose ACK"
    network[p][t] > 0
  ==>
  begin
    network[p][t] := network[p][t] - 1;
  end;

  rule "ACK"
    network[p][t] > 0
  ==>
  var s: slot_t;
  begin
    network[p][t] := network[p][t] - 1;
    release(p, t);

    s := slot_of(t);
    if ring[p][s].valid & (ring[p][s].epoch = epoch_of(t) | !ACK_CHECKS_EPOCH) then
      assert ring[p][s].sent & ring[p][s].epoch = epoch_of(t) "ACK cleared another TSN's entry";
      free_entry(p, s);
    end;
  end;
end;

-- Head visit that finds the entry overdue
ruleset p: path_t do
  rule "expire"
    ring_busy(p) & !expiry_queue.valid
  ==>
  var s: slot_t;
  begin
    s := head_slot(p);
    assert forall i: slot_t do
      ring[p][i].valid -> ring[p][i].rank <= ring[p][s].rank
    end "head search missed the oldest entry";
    assert ring[p][s].sent "request for a TSN never sent";

    expiry_queue.valid := true;
    expiry_queue.path := p;
    expiry_queue.tsn := ring[p][s].epoch * SLOT_COUNT + s;
    free_entry(p, s);
  end;
end;

rule "deliver request"
  expiry_queue.valid
==>
var p: path_t;
begin
  p := expiry_queue.path;
  release(p, expiry_queue.tsn);
  resend_due[p] := true;
  if !RESEND_NEW_TSN then
    resend_tsn[p] := expiry_queue.tsn;
  end;
  undefine expiry_queue;
  expiry_queue.valid := false;
end;

-- BIST starts on a drained engine and leaves March data in the rings
rule "BIST"
  !expiry_queue.valid
==>
begin
  for p: path_t do
    for s: slot_t do
      if BIST_CLEARS_VALID | !ring[p][s].valid then
        free_entry(p, s);
      else
        ring[p][s].epoch := EPOCH_COUNT - 1 - s % 2;
        ring[p][s].sent := false;
      end;
      if BIST_RELEASES_WINDOW then
        held[p][s] := false;
      end;
    end;
    head[p] := 0;
    resend_due[p] := false;
    undefine resend_tsn[p];
  end;
end;

invariant "valid entries lie within one window of the newest send"
  forall p: path_t do forall s: slot_t do
    ring[p][s].valid -> ring[p][s].rank < SLOT_COUNT
  end end;

invariant "a tracked entry holds its slot in the sender's window"
  forall p: path_t do forall s: slot_t do
    ring[p][s].valid & ring[p][s].sent -> held[p][s] | !is_latest(p, ring[p][s].epoch * SLOT_COUNT + s)
  end end;

cover "lost retransmission expired"
  exists p: path_t do
    ring_busy(p) & ring[p][head_slot(p)].resend & network[p][ring[p][head_slot(p)].epoch * SLOT_COUNT + head_slot(p)] = 0
  end;

cover "one lost TSN closes the window"
  exists p: path_t do
    held[p][slot_of(next_tsn[p])] &
    (forall s: slot_t do held[p][s] -> s = slot_of(next_tsn[p]) end)
  end;

-- ACK, send and scanner pipelines of one slice, one clock edge per step.
--
-- Sizes: one path on ring bank 0 with a ring of 2 slots (32 in the design)
-- and epochs modulo 2 (128), so a TSN is modulo 4. The scanner owns bank 0
-- in every read cycle with cycle mod 4 = 2 and decides on the path two
-- cycles later, so the path is revisited every 4 cycles instead of 32. The
-- slice ACK queue has 2 entries (8 in the design), the send input queue is
-- one register, and the expiry queue has one entry. A send is checked
-- against the ACKs in the slice in one cycle and writes the ring in the
-- next. The age compare is a free choice at each decision, which covers
-- every timeout setting, and so are the credit stalls at the distributor.
-- No ACK or request in the engine outlives 4 more TSNs of its path. RTT
-- samples, the resend flag, a second path and the other three banks are
-- left out.
--
-- STAMP_ORDER selects the order of a slot's sends and ACKs. Release 1.3's
-- holds a send behind every ACK of its slot in the slice, and its sender
-- moves an ACK only after the ACK's own send was written. Release 1.4's
-- orders them by stamp, and an ACK may move in any cycle after its send.
-- A stamp here counts the cycles in which the west port takes a record,
-- not every cycle, because credit stalls are unbounded in the model. The
-- order compare reads only the order and the equality of two stamps, which
-- this count keeps. Rather than count up, the model stamps a new record 0
-- and steps every stamp in the engine back by one, modulo 16. No compare
-- changes, states that differ only in the count become one, and most
-- compares cross the wrap.

const
  PATH_COUNT: 1;
  SLOT_COUNT: 2;
  EPOCH_COUNT: 2;
  TSN_COUNT: 4;
  QUEUE_SIZE: 2;
  PERIOD: 4;
  ACK_RANGE: 3;
  WAIT_LIMIT: 12;
  ACK_WAIT_LIMIT: 6;
  STAMP_COUNT: 16;

  -- Order rule, false for releases 1.0 to 1.3
  STAMP_ORDER: true;

  -- Sender. SLOW_ACK applies to release 1.3's order only. Else an ACK moves
  -- ACK_GAP (1 or 2) or more cycles after its own send. An ACK 2 cycles
  -- after its send reads the ring after the write when nothing stalls, so a
  -- gap of 2 stands for release 1.3's rule of 8 cycles.
  SLOW_ACK: true;
  ACK_GAP: 1;

  -- Design choices. Each fault copy flips one of them.
  DISTRIBUTOR_HOLD: true;
  ACK_SEND_CHECK: true;
  SCANNER_SEND_CHECK: true;
  SCANNER_ACK_CHECK: true;
  ACK_CLEARS_PENDING: true;
  PENDING_ON_FULL: true;
  ACK_HOLD: true;
  DISTRIBUTOR_ACK_HOLD: true;

  -- The fast-ACK copy runs without this check, so that it reaches the
  -- overrun that a stale ACK counted by the window leads to.
  STALE_ACK_CHECK: true;

type
  path_t: 0..PATH_COUNT-1;
  slot_t: 0..SLOT_COUNT-1;
  epoch_t: 0..EPOCH_COUNT-1;
  tsn_t: 0..TSN_COUNT-1;
  phase_t: 0..PERIOD-1;
  count_t: 0..QUEUE_SIZE;
  index_t: 0..QUEUE_SIZE-1;
  pick_t: 0..ACK_RANGE;
  sent_t: 0..ACK_RANGE;
  wait_t: 0..WAIT_LIMIT;
  ack_wait_t: 0..ACK_WAIT_LIMIT;
  stamp_t: 0..STAMP_COUNT-1;

  record_t: record
    valid: boolean;
    path: path_t;
    tsn: tsn_t;
    stamp: stamp_t;
  end;

  ack_read_t: record
    valid: boolean;
    path: path_t;
    tsn: tsn_t;
    data: epoch_t;
    wrote: boolean;
  end;

  scan_read_t: record
    valid: boolean;
    path: path_t;
    slot: slot_t;
    data: epoch_t;
    wrote: boolean;
  end;

  -- tsn is checker state: the entry that the flag was set for
  pending_t: record
    valid: boolean;
    slot: slot_t;
    tsn: tsn_t;
  end;

  valid_t: array[path_t] of array[slot_t] of boolean;

var
  -- ring and scanner state
  valid: valid_t;
  ring_epoch: array[path_t] of array[slot_t] of epoch_t;
  head: array[path_t] of slot_t;
  pending: array[path_t] of pending_t;
  phase: phase_t;

  -- distributor
  west_ack: record_t;
  west_send: record_t;
  send_first: boolean;

  -- slice
  ack_in: record_t;
  ack_queue: array[index_t] of record_t;
  ack_count: count_t;
  ack_data: ack_read_t;
  ack_compare: ack_read_t;
  send_check: record_t;
  send_write: record_t;
  send_wait: wait_t;
  ack_wait: ack_wait_t;
  scan_data: scan_read_t;
  scan_decide: scan_read_t;
  expiry_queue: record_t;

  -- sender, and checker state
  next_tsn: array[path_t] of tsn_t;
  sent: array[path_t] of sent_t;
  fresh: array[path_t] of boolean;
  held: array[path_t] of array[slot_t] of boolean;
  ack_seen: array[path_t] of array[slot_t] of boolean;

function slot_of(t: tsn_t): slot_t;
begin
  return t % SLOT_COUNT;
end;

function epoch_of(t: tsn_t): epoch_t;
begin
  return t / SLOT_COUNT;
end;

function entry_tsn(p: path_t; s: slot_t): tsn_t;
begin
  return ring_epoch[p][s] * SLOT_COUNT + s;
end;

-- Sends behind the head pointer, 0 for the newest entry
function rank(p: path_t; s: slot_t): tsn_t;
var newest: slot_t;
begin
  newest := (head[p] + SLOT_COUNT - 1) % SLOT_COUNT;
  return (entry_tsn(p, newest) + TSN_COUNT - entry_tsn(p, s)) % TSN_COUNT;
end;

function same(p: path_t; t: tsn_t; q: path_t; u: tsn_t): boolean;
begin
  return p = q & slot_of(t) = slot_of(u);
end;

function is_latest(p: path_t; t: tsn_t): boolean;
begin
  return (next_tsn[p] + TSN_COUNT - 1 - t) % TSN_COUNT < SLOT_COUNT;
end;

function pick_tsn(p: path_t; pick: pick_t): tsn_t;
begin
  return (next_tsn[p] + TSN_COUNT - pick) % TSN_COUNT;
end;

function sending(p: path_t; t: tsn_t): boolean;
begin
  return (west_send.valid & west_send.path = p & west_send.tsn = t) |
         (send_check.valid & send_check.path = p & send_check.tsn = t) |
         (send_write.valid & send_write.path = p & send_write.tsn = t);
end;

function ack_in_engine(p: path_t; t: tsn_t): boolean;
begin
  return (west_ack.valid & west_ack.path = p & west_ack.tsn = t) |
         (ack_in.valid & ack_in.path = p & ack_in.tsn = t) |
         (exists i: index_t do
            i < ack_count & ack_queue[i].path = p & ack_queue[i].tsn = t end) |
         (ack_data.valid & ack_data.path = p & ack_data.tsn = t) |
         (ack_compare.valid & ack_compare.path = p & ack_compare.tsn = t);
end;

function bank_free(): boolean;
begin
  return phase % 4 != 2;
end;

-- Stamps compare modulo their range, as in the design
function stamped_before(first: stamp_t; second: stamp_t): boolean;
begin
  return (first + STAMP_COUNT - second) % STAMP_COUNT >= STAMP_COUNT / 2;
end;

-- ACK hold: the head waits for an older send of its slot still to be written
function ack_behind_send(a: record_t): boolean;
begin
  if !STAMP_ORDER | !ACK_HOLD then
    return false;
  end;
  return (send_check.valid & same(a.path, a.tsn, send_check.path, send_check.tsn) &
          stamped_before(send_check.stamp, a.stamp)) |
         (send_write.valid & same(a.path, a.tsn, send_write.path, send_write.tsn) &
          stamped_before(send_write.stamp, a.stamp));
end;

function ack_held(): boolean;
begin
  if ack_count > 0 then
    return ack_behind_send(ack_queue[0]);
  else
    return ack_in.valid & ack_behind_send(ack_in);
  end;
end;

-- 0 no ACK read, 1 from the queue, 2 straight from the input register
function issue_source(): 0..2;
begin
  if !bank_free() | ack_held() then
    return 0;
  elsif ack_count > 0 then
    return 1;
  elsif ack_in.valid then
    return 2;
  else
    return 0;
  end;
end;

function count_after(): 0..QUEUE_SIZE+1;
var n: 0..QUEUE_SIZE+1;
begin
  n := ack_count;
  if issue_source() = 1 then
    n := n - 1;
  end;
  if ack_in.valid & issue_source() != 2 then
    n := n + 1;
  end;
  return n;
end;

-- Send hold: wait for an ACK of the slot in the input register or the queue
-- (under release 1.4's order one stamped no later than the send) or in the
-- read stage. An ACK in its compare cycle clears before the write.
function ack_blocks_send(a: record_t): boolean;
begin
  return a.valid & same(send_check.path, send_check.tsn, a.path, a.tsn) &
         (!STAMP_ORDER | !stamped_before(send_check.stamp, a.stamp));
end;

function send_blocked(): boolean;
begin
  return ack_blocks_send(ack_in) |
         (exists i: index_t do i < ack_count & ack_blocks_send(ack_queue[i]) end) |
         (ack_data.valid & same(send_check.path, send_check.tsn, ack_data.path, ack_data.tsn));
end;

function send_advances(): boolean;
begin
  return send_check.valid & !send_blocked();
end;

-- Distributor holds. A send waits behind an older ACK, and under release
-- 1.4's order an ACK waits behind an older send without a credit.
function send_credit(hold: boolean): boolean;
begin
  return west_send.valid & !hold & (!send_check.valid | send_advances());
end;

function ack_goes(hold: boolean; send_hold: boolean): boolean;
begin
  return west_ack.valid & !hold & count_after() < QUEUE_SIZE &
         !(STAMP_ORDER & DISTRIBUTOR_ACK_HOLD & west_send.valid & send_first & !send_credit(send_hold));
end;

function send_goes(hold: boolean; ack_hold: boolean): boolean;
begin
  return send_credit(hold) &
         (!DISTRIBUTOR_HOLD | !west_ack.valid | send_first | ack_goes(ack_hold, hold));
end;

function ack_ready(hold: boolean; send_hold: boolean): boolean;
begin
  return !west_ack.valid | ack_goes(hold, send_hold);
end;

function send_ready(hold: boolean; ack_hold: boolean): boolean;
begin
  return !west_send.valid | send_goes(hold, ack_hold);
end;

-- Send window, with an ACK accepted in the same cycle counted
function window_open(p: path_t; pick: pick_t; ack_path: path_t): boolean;
var t: tsn_t;
begin
  t := next_tsn[p];
  return !held[p][slot_of(t)] |
         (pick > 0 & pick <= SLOT_COUNT & ack_path = p & slot_of(pick_tsn(p, pick)) = slot_of(t));
end;

function ack_allowed(p: path_t; pick: pick_t): boolean;
begin
  if pick > sent[p] then
    return false;
  elsif !STAMP_ORDER & SLOW_ACK then
    return !sending(p, pick_tsn(p, pick));
  else
    return ACK_GAP = 1 | pick > 1 | !fresh[p];
  end;
end;

function send_allowed(p: path_t): boolean;
var t: tsn_t;
begin
  t := next_tsn[p];
  return !ack_in_engine(p, t) &
         !(expiry_queue.valid & expiry_queue.path = p & expiry_queue.tsn = t);
end;

procedure release(p: path_t; t: tsn_t);
begin
  if is_latest(p, t) then
    held[p][slot_of(t)] := false;
  end;
end;

procedure clear_record(var r: record_t);
begin
  undefine r;
  r.valid := false;
end;

procedure age_stamp(var r: record_t);
begin
  if r.valid then
    r.stamp := (r.stamp + STAMP_COUNT - 1) % STAMP_COUNT;
  end;
end;

startstate "reset"
begin
  for p: path_t do
    for s: slot_t do
      valid[p][s] := false;
      ring_epoch[p][s] := 0;
      held[p][s] := false;
      ack_seen[p][s] := false;
    end;
    head[p] := 0;
    undefine pending[p];
    pending[p].valid := false;
    next_tsn[p] := 0;
    sent[p] := 0;
    fresh[p] := false;
  end;
  phase := 0;

  clear_record(west_ack);
  clear_record(west_send);
  send_first := false;

  clear_record(ack_in);
  for i: index_t do
    undefine ack_queue[i];
  end;
  ack_count := 0;
  undefine ack_data;
  ack_data.valid := false;
  undefine ack_compare;
  ack_compare.valid := false;
  clear_record(send_check);
  clear_record(send_write);
  send_wait := 0;
  ack_wait := 0;
  undefine scan_data;
  scan_data.valid := false;
  undefine scan_decide;
  scan_decide.valid := false;
  clear_record(expiry_queue);
end;

ruleset pick: pick_t; ack_path: path_t; send_new: boolean; send_path: path_t;
        ack_hold: boolean; send_hold: boolean; overdue: boolean; rtx_ready: boolean do
rule "cycle"
  (pick = 0 -> ack_path = 0) &
  (!send_new -> send_path = 0) &
  (ack_hold -> west_ack.valid) &
  (send_hold -> west_send.valid) &
  (overdue -> scan_decide.valid) &
  (rtx_ready -> expiry_queue.valid) &
  (pick > 0 -> ack_allowed(ack_path, pick) & ack_ready(ack_hold, send_hold)) &
  (send_new -> window_open(send_path, pick, ack_path) & send_allowed(send_path) &
               send_ready(send_hold, ack_hold))
==>
var
  old_valid: valid_t;
  source: 0..2;
  issued: record_t;
  issued_data: epoch_t;
  ack_go: boolean;
  send_go: boolean;
  advance: boolean;
  writing: boolean;
  write_path: path_t;
  write_slot: slot_t;
  expired: record_t;
  scan_next: scan_read_t;
  new_ack: record_t;
  p: path_t;
  s: slot_t;
  t: tsn_t;
  drop: boolean;
  match: boolean;
  scan_path: path_t;
  count: count_t;
  blocker_arrives: boolean;
  ack_waits: boolean;
begin
  -- Decisions on the state before the edge
  old_valid := valid;
  source := issue_source();
  ack_waits := ack_held();
  ack_go := ack_goes(ack_hold, send_hold);
  advance := send_advances();
  send_go := send_goes(send_hold, ack_hold);
  clear_record(expired);
  clear_record(issued);

  writing := false;
  if send_write.valid then
    write_path := send_write.path;
    write_slot := slot_of(send_write.tsn);
    assert !old_valid[write_path][write_slot] "legal send refused as an overrun";
    writing := true;
  end;

  if source = 1 then
    issued := ack_queue[0];
  elsif source = 2 then
    issued := ack_in;
  end;
  if issued.valid then
    p := issued.path;
    s := slot_of(issued.tsn);
    issued_data := ring_epoch[p][s];
    if old_valid[p][s] & entry_tsn(p, s) = issued.tsn then
      ack_seen[p][s] := true;
    end;
  end;

  -- Scanner decision, rules 6 and 7
  if scan_decide.valid then
    p := scan_decide.path;
    s := scan_decide.slot;
    drop := !old_valid[p][s];
    if SCANNER_ACK_CHECK then
      drop := drop |
              (issued.valid & issued.path = p & slot_of(issued.tsn) = s) |
              (ack_data.valid & ack_data.path = p & slot_of(ack_data.tsn) = s) |
              (ack_compare.valid & ack_compare.path = p & slot_of(ack_compare.tsn) = s);
    end;
    if SCANNER_SEND_CHECK then
      drop := drop | scan_decide.wrote | (writing & write_path = p & write_slot = s);
    end;

    if !drop & (overdue | (pending[p].valid & pending[p].slot = s)) then
      if !expiry_queue.valid then
        t := scan_decide.data * SLOT_COUNT + s;
        assert t = entry_tsn(p, s) "request carries another entry's TSN";
        assert forall i: slot_t do old_valid[p][i] -> rank(p, i) <= rank(p, s) end
          "request is not for the oldest entry";
        assert !ack_seen[p][s] "expiry overtook the entry's own ACK";
        assert !pending[p].valid | pending[p].slot != s | pending[p].tsn = t
          "pending flag expired a different, fresh entry";
        valid[p][s] := false;
        ack_seen[p][s] := false;
        expired.valid := true;
        expired.path := p;
        expired.tsn := t;
        if pending[p].valid & pending[p].slot = s then
          undefine pending[p];
          pending[p].valid := false;
        end;
      elsif PENDING_ON_FULL then
        if !pending[p].valid then
          pending[p].valid := true;
          pending[p].slot := s;
          pending[p].tsn := entry_tsn(p, s);
        end;
      else
        valid[p][s] := false;
        ack_seen[p][s] := false;
      end;
    end;
  end;

  -- ACK compare with the re-arm check
  if ack_compare.valid then
    p := ack_compare.path;
    s := slot_of(ack_compare.tsn);
    match := old_valid[p][s] & ack_compare.data = epoch_of(ack_compare.tsn);
    if ACK_SEND_CHECK then
      match := match & !ack_compare.wrote & !(writing & write_path = p & write_slot = s);
    end;
    -- An ACK that read its slot before its own send was written finds the
    -- entry later, or still on its way.
    if STALE_ACK_CHECK & !match then
      t := ack_compare.tsn;
      assert !sending(p, t) & !(old_valid[p][s] & entry_tsn(p, s) = t)
        "ACK after its own send counted as stale";
    end;
    if match then
      assert entry_tsn(p, s) = ack_compare.tsn "ACK cleared another TSN's entry";
      assert valid[p][s] "entry cleared twice";
      valid[p][s] := false;
      ack_seen[p][s] := false;
      if ACK_CLEARS_PENDING & pending[p].valid & pending[p].slot = s then
        undefine pending[p];
        pending[p].valid := false;
      end;
    end;
  end;

  -- Every cleared entry is either acknowledged or requested
  for i: path_t do for j: slot_t do
    if old_valid[i][j] & !valid[i][j] then
      assert (expired.valid & expired.path = i & slot_of(expired.tsn) = j) |
             (ack_compare.valid & ack_compare.path = i & slot_of(ack_compare.tsn) = j)
        "entry dropped without a request";
    end;
  end end;

  -- Scanner read, two cycles ahead of its decision
  undefine scan_next;
  scan_next.valid := false;
  if phase % 4 = 2 then
    scan_path := ((phase + 2) % PERIOD) / 4;
    s := head[scan_path];
    for i: slot_t do
      if !scan_next.valid & old_valid[scan_path][s] then
        scan_next.valid := true;
        scan_next.path := scan_path;
        scan_next.slot := s;
        scan_next.data := ring_epoch[scan_path][s];
        scan_next.wrote := writing & write_path = scan_path & write_slot = s;
      end;
      s := (s + 1) % SLOT_COUNT;
    end;
  end;
  if scan_data.valid then
    scan_data.wrote := scan_data.wrote |
                       (writing & write_path = scan_data.path & write_slot = scan_data.slot);
  end;
  scan_decide := scan_data;
  scan_data := scan_next;

  -- Ring write after the send hold
  if writing then
    ring_epoch[write_path][write_slot] := epoch_of(send_write.tsn);
    valid[write_path][write_slot] := true;
    ack_seen[write_path][write_slot] := false;
    head[write_path] := (write_slot + 1) % SLOT_COUNT;
  end;

  -- ACK read pipeline
  if ack_data.valid then
    ack_data.wrote := ack_data.wrote |
                      (writing & write_path = ack_data.path & write_slot = slot_of(ack_data.tsn));
  end;
  ack_compare := ack_data;
  undefine ack_data;
  ack_data.valid := false;
  if issued.valid then
    ack_data.valid := true;
    ack_data.path := issued.path;
    ack_data.tsn := issued.tsn;
    ack_data.data := issued_data;
    ack_data.wrote := writing & write_path = issued.path & write_slot = slot_of(issued.tsn);
  end;

  -- ACK queue
  count := ack_count;
  if source = 1 then
    for i: index_t do
      if i + 1 < QUEUE_SIZE then
        ack_queue[i] := ack_queue[i + 1];
      end;
    end;
    undefine ack_queue[QUEUE_SIZE - 1];
    count := count - 1;
  end;
  if ack_in.valid & source != 2 then
    assert count < QUEUE_SIZE "ACK queue overflow";
    ack_queue[count] := ack_in;
    count := count + 1;
  end;
  ack_count := count;

  if ack_waits then
    assert ack_wait < ACK_WAIT_LIMIT "ACK waits without end";
    ack_wait := ack_wait + 1;
  else
    ack_wait := 0;
  end;

  -- Broadcast from the distributor
  blocker_arrives := false;
  clear_record(ack_in);
  if ack_go then
    ack_in := west_ack;
    blocker_arrives := send_check.valid & !advance & ack_blocks_send(west_ack);
    clear_record(west_ack);
  end;

  if advance then
    send_write := send_check;
  else
    clear_record(send_write);
  end;
  if send_check.valid & !advance then
    if blocker_arrives then
      send_wait := 0;
    else
      assert send_wait < WAIT_LIMIT "send waits without end";
      send_wait := send_wait + 1;
    end;
  else
    send_wait := 0;
    clear_record(send_check);
    if send_go then
      send_check := west_send;
    end;
  end;
  if send_go then
    clear_record(west_send);
  end;

  -- West port, send window
  if STAMP_ORDER & (pick > 0 | send_new) then
    age_stamp(west_ack);
    age_stamp(west_send);
    age_stamp(ack_in);
    for i: index_t do
      if i < ack_count then
        age_stamp(ack_queue[i]);
      end;
    end;
    age_stamp(send_check);
    age_stamp(send_write);
  end;
  if pick > 0 then
    t := pick_tsn(ack_path, pick);
    release(ack_path, t);
    west_ack.valid := true;
    west_ack.path := ack_path;
    west_ack.tsn := t;
    if STAMP_ORDER then
      west_ack.stamp := 0;
    end;
    send_first := west_send.valid;
  end;
  if send_new then
    t := next_tsn[send_path];
    held[send_path][slot_of(t)] := true;
    next_tsn[send_path] := (t + 1) % TSN_COUNT;
    if sent[send_path] < ACK_RANGE then
      sent[send_path] := sent[send_path] + 1;
    end;
    west_send.valid := true;
    west_send.path := send_path;
    west_send.tsn := t;
    if STAMP_ORDER then
      west_send.stamp := 0;
    end;
    if pick = 0 & west_ack.valid then
      send_first := false;
    end;
  end;
  if !(west_ack.valid & west_send.valid) then
    send_first := false;
  end;
  if ACK_GAP > 1 then
    for i: path_t do
      fresh[i] := send_new & send_path = i;
    end;
  end;

  -- Expiry queue and rtx
  if rtx_ready then
    release(expiry_queue.path, expiry_queue.tsn);
    clear_record(expiry_queue);
  end;
  if expired.valid then
    expiry_queue := expired;
  end;

  phase := (phase + 1) % PERIOD;
end;
end;

invariant "valid entries lie within one window of the newest send"
  forall p: path_t do forall s: slot_t do
    valid[p][s] -> rank(p, s) < SLOT_COUNT
  end end;

-- A stamp's age grows by at most one per cycle, so this holds the stamps of
-- any two records in the engine less than half the range apart.
function stamp_recent(r: record_t): boolean;
begin
  return !r.valid | (STAMP_COUNT - r.stamp) % STAMP_COUNT < STAMP_COUNT / 2;
end;

invariant "stamps in the engine lie within half their range"
  !STAMP_ORDER |
  (stamp_recent(west_ack) & stamp_recent(west_send) & stamp_recent(ack_in) &
   stamp_recent(send_check) & stamp_recent(send_write) &
   forall i: index_t do i < ack_count -> stamp_recent(ack_queue[i]) end);

cover "send waits behind an ACK in the compare cycle"
  send_check.valid & ack_compare.valid & same(send_check.path, send_check.tsn, ack_compare.path, ack_compare.tsn);

cover "ACK read in the scanner's decision cycle"
  scan_decide.valid & ack_data.valid & scan_decide.path = ack_data.path & scan_decide.slot = slot_of(ack_data.tsn);

cover "pending flag set"
  exists p: path_t do pending[p].valid end;

-- Release 1.4's covers hold trivially under the old order.
cover "ACK waits for an older send of its slot"
  !STAMP_ORDER | ack_wait > 0;

cover "send passes a younger ACK of its slot"
  !STAMP_ORDER |
  (send_check.valid & ack_in.valid & send_advances() &
   same(send_check.path, send_check.tsn, ack_in.path, ack_in.tsn));

cover "send and ACK of one slot compared across the stamp wrap"
  !STAMP_ORDER |
  (send_check.valid & ack_in.valid &
   same(send_check.path, send_check.tsn, ack_in.path, ack_in.tsn) &
   (ack_in.stamp < send_check.stamp) != stamped_before(ack_in.stamp, send_check.stamp));

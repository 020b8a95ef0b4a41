-- one slice from S1 allocation to the drain read, one rule firing per clk_q edge

const
  -- the edge rule takes its line as two lanes, so LANES stays 2
  LANES: 2;
  BANKS: 2;
  QUEUES: 3;
  SLOTS: 4;
  REPLAY_DEPTH: 2;
  -- 0 drops the S2 line from the replay room rule, which must fail
  ROOM_S2_TERM: 1;
  -- 1 counts a replay head as freed only when no other ready head shares its bank
  ROOM_FREED_ALONE: 0;
  -- 1 stores each queue shifted so that its head lies in the first bank row
  CANONICAL: 1;
  -- 1 gives a drain read that has lost its bank the bank in the next cycle
  DRAIN_HOLDOVER: 0;
  -- 1 checks that a drain read never loses its bank twice
  DRAIN_LOSS_CHECK: 0;

type
  lane_t: 0..LANES-1;
  bank_t: 0..BANKS-1;
  queue_t: scalarset(QUEUES);
  slot_t: 0..SLOTS-1;
  -- slot number with its wrap bit, also the element's data
  ptr_t: 0..2*SLOTS-1;
  -- rank of a replayed line among the lines in replay, 0 the oldest
  age_t: 0..LANES*REPLAY_DEPTH;
  count_t: 0..LANES*(REPLAY_DEPTH+1);

  element_t: record
    q: queue_t;
    ptr: ptr_t;
  end;

  new_t: record
    valid: boolean;
    e: element_t;
  end;

  replay_entry_t: record
    e: element_t;
    age: age_t;
  end;

  replay_t: record
    count: 0..REPLAY_DEPTH;
    entry: array [0..REPLAY_DEPTH-1] of replay_entry_t;
  end;

  read_t: record
    valid: boolean;
    q: queue_t;
    ptr: ptr_t;
    lost: boolean;
  end;

var
  -- queue pointers
  tail: array [queue_t] of ptr_t;
  written: array [queue_t] of ptr_t;
  issued: array [queue_t] of ptr_t;
  head: array [queue_t] of ptr_t;

  -- S2 line, replay entries, drain read register, bank contents
  s2: array [lane_t] of new_t;
  replay: array [lane_t] of replay_t;
  read: read_t;
  bank: array [queue_t] of array [slot_t] of ptr_t;

function step(p: ptr_t; n: 0..LANES): ptr_t;
begin
  return (p + n) % (2 * SLOTS);
end;

function distance(upper: ptr_t; lower: ptr_t): 0..2*SLOTS-1;
begin
  return (upper + 2 * SLOTS - lower) % (2 * SLOTS);
end;

function bank_of(p: ptr_t): bank_t;
begin
  return p % BANKS;
end;

-- arbitration, all from registered state

function head_ready(i: lane_t): boolean;
begin
  if replay[i].count = 0 then
    return false;
  end;
  return replay[i].entry[0].e.ptr = written[replay[i].entry[0].e.q];
end;

function read_held(): boolean;
begin
  if DRAIN_HOLDOVER = 0 | !read.valid then
    return false;
  end;
  return read.lost;
end;

function replay_wins(i: lane_t): boolean;
  var b: bank_t;
begin
  if !head_ready(i) then
    return false;
  end;
  b := bank_of(replay[i].entry[0].e.ptr);
  if read_held() then
    if bank_of(read.ptr) = b then
      return false;
    end;
  end;
  for j: lane_t do
    if j != i & head_ready(j) then
      if bank_of(replay[j].entry[0].e.ptr) = b then
        if replay[j].entry[0].age < replay[i].entry[0].age
            | (replay[j].entry[0].age = replay[i].entry[0].age & j < i) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function bank_has_replay(b: bank_t): boolean;
begin
  for i: lane_t do
    if head_ready(i) then
      if bank_of(replay[i].entry[0].e.ptr) = b then
        return true;
      end;
    end;
  end;
  return false;
end;

function bank_shared(i: lane_t): boolean;
begin
  for j: lane_t do
    if j != i & head_ready(j) then
      if bank_of(replay[j].entry[0].e.ptr) = bank_of(replay[i].entry[0].e.ptr) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- a ready head alone on its bank and not held back by a held read
function head_sure(i: lane_t): boolean;
begin
  if !head_ready(i) | bank_shared(i) then
    return false;
  end;
  if read_held() then
    if bank_of(read.ptr) = bank_of(replay[i].entry[0].e.ptr) then
      return false;
    end;
  end;
  return true;
end;

-- a head that is not ready and whose slot follows the ready head of the other
-- lane keeps its bank from the drain read and the new elements
function head_waits(i: lane_t): boolean;
  var e: element_t;
begin
  if replay[i].count = 0 then
    return false;
  end;
  if head_ready(i) then
    return false;
  end;
  e := replay[i].entry[0].e;
  for j: lane_t do
    if j != i & head_ready(j) then
      if replay[j].entry[0].e.q = e.q & step(replay[j].entry[0].e.ptr, 1) = e.ptr then
        return true;
      end;
    end;
  end;
  return false;
end;

-- it is written with that head when the head is sure to be written and its own
-- bank is free of ready heads and of a held read
function head_chained(i: lane_t): boolean;
  var b: bank_t;
begin
  if !head_waits(i) then
    return false;
  end;
  b := bank_of(replay[i].entry[0].e.ptr);
  if bank_has_replay(b) then
    return false;
  end;
  if read_held() then
    if bank_of(read.ptr) = b then
      return false;
    end;
  end;
  for j: lane_t do
    if j != i & head_sure(j) then
      if replay[j].entry[0].e.q = replay[i].entry[0].e.q
          & step(replay[j].entry[0].e.ptr, 1) = replay[i].entry[0].e.ptr then
        return true;
      end;
    end;
  end;
  return false;
end;

-- a new element may follow a sure head of its queue in this cycle
function follows_sure_head(q: queue_t; p: ptr_t): boolean;
begin
  for j: lane_t do
    if head_sure(j) then
      if replay[j].entry[0].e.q = q & step(replay[j].entry[0].e.ptr, 1) = p then
        return true;
      end;
    end;
  end;
  return false;
end;

function read_wins(): boolean;
  var b: bank_t;
begin
  if !read.valid then
    return false;
  end;
  if read_held() then
    return true;
  end;
  b := bank_of(read.ptr);
  if bank_has_replay(b) then
    return false;
  end;
  for i: lane_t do
    if head_waits(i) & bank_of(replay[i].entry[0].e.ptr) = b then
      return false;
    end;
  end;
  return true;
end;

-- replay room rule of S1 for one lane of the line
function room(i: lane_t): boolean;
  var used: 0..REPLAY_DEPTH+1;
begin
  used := replay[i].count;
  if ROOM_S2_TERM = 1 & s2[i].valid then
    used := used + 1;
  end;
  if ROOM_FREED_ALONE = 1 then
    if head_sure(i) then
      used := used - 1;
    end;
  elsif replay_wins(i) then
    used := used - 1;
  end;
  return used <= REPLAY_DEPTH - 1;
end;

-- checks

function holders(q: queue_t; p: ptr_t): count_t;
  var n: count_t;
begin
  n := 0;
  for i: lane_t do
    if s2[i].valid then
      if s2[i].e.q = q & s2[i].e.ptr = p then
        n := n + 1;
      end;
    end;
    for k: 0..REPLAY_DEPTH-1 do
      if k < replay[i].count then
        if replay[i].entry[k].e.q = q & replay[i].entry[k].e.ptr = p then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function live(q: queue_t): count_t;
  var n: count_t;
begin
  n := 0;
  for i: lane_t do
    if s2[i].valid then
      if s2[i].e.q = q then
        n := n + 1;
      end;
    end;
    for k: 0..REPLAY_DEPTH-1 do
      if k < replay[i].count then
        if replay[i].entry[k].e.q = q then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

-- Shifting every pointer, element and bank row of one queue by a multiple of
-- BANKS changes no decision, since the rules use pointers only through their
-- differences and their bank. Storing the shifted form keeps one state for
-- each class.
procedure canonicalise();
  var base: ptr_t;
  var row: array [slot_t] of ptr_t;
begin
  for q: queue_t do
    base := head[q] - head[q] % BANKS;
    if base != 0 then
      tail[q] := distance(tail[q], base);
      written[q] := distance(written[q], base);
      issued[q] := distance(issued[q], base);
      head[q] := distance(head[q], base);
      for i: lane_t do
        if s2[i].valid then
          if s2[i].e.q = q then
            s2[i].e.ptr := distance(s2[i].e.ptr, base);
          end;
        end;
        for k: 0..REPLAY_DEPTH-1 do
          if k < replay[i].count then
            if replay[i].entry[k].e.q = q then
              replay[i].entry[k].e.ptr := distance(replay[i].entry[k].e.ptr, base);
            end;
          end;
        end;
      end;
      if read.valid then
        if read.q = q then
          read.ptr := distance(read.ptr, base);
        end;
      end;
      for s: slot_t do
        if isundefined(bank[q][(s + base) % SLOTS]) then
          undefine row[s];
        else
          row[s] := distance(bank[q][(s + base) % SLOTS], base);
        end;
      end;
      for s: slot_t do
        if isundefined(row[s]) then
          undefine bank[q][s];
        else
          bank[q][s] := row[s];
        end;
      end;
    end;
  end;
end;

-- state checks, run on the idle firings of each state rather than on every
-- successor
procedure check_state();
begin
  for q: queue_t do
    assert distance(tail[q], head[q]) <= SLOTS "queue over its slots";
    assert distance(written[q], head[q]) <= distance(tail[q], head[q])
      "written pointer past the tail";
    assert issued[q] = step(head[q], (read.valid & read.q = q) ? 1 : 0)
      "issued pointer apart from the pending read";

    -- every allocated, unwritten slot is held by exactly one element
    assert live(q) = distance(tail[q], written[q]) "element lost or duplicated";
    for k: 0..SLOTS-1 do
      if k < distance(tail[q], written[q]) then
        assert holders(q, (written[q] + k) % (2 * SLOTS)) = 1
          "allocated slot not held exactly once";
      end;
    end;

    -- banks hold exactly the written, unread slots, each with its own data
    for k: 0..SLOTS-1 do
      if k < distance(written[q], head[q]) then
        assert !isundefined(bank[q][(head[q] + k) % SLOTS]) "written slot missing";
        assert bank[q][(head[q] + k) % SLOTS] = (head[q] + k) % (2 * SLOTS)
          "slot holds another element";
      else
        assert isundefined(bank[q][(head[q] + k) % SLOTS]) "free slot holds data";
      end;
    end;
  end;

  for i: lane_t do
    for k: 1..REPLAY_DEPTH do
      if k < replay[i].count then
        assert replay[i].entry[k-1].age < replay[i].entry[k].age
          "replay entries out of age order";
      end;
    end;
  end;
end;

startstate "reset"
begin
  for q: queue_t do
    tail[q] := 0;
    written[q] := 0;
    issued[q] := 0;
    head[q] := 0;
  end;
  for i: lane_t do
    s2[i].valid := false;
    undefine s2[i].e;
    replay[i].count := 0;
    undefine replay[i].entry;
  end;
  read.valid := false;
  undefine read.q;
  undefine read.ptr;
  undefine read.lost;
  undefine bank;
end;

-- v0 q0 v1 q1: the input queue head, lane valid and queue, taken only if
-- the room rule passes
-- drain pick: the queue that the drain arbiter serves against a credit
-- the guard fires one copy of each choice and only choices that change the
-- next state
ruleset v0: boolean; q0: queue_t; v1: boolean; q1: queue_t;
        drain: boolean; pick: queue_t do
rule "clk_q edge"
  (v0 | q0 = q1) & (v1 | q1 = q0) & (drain | pick = q0)
  & (!drain | (issued[pick] != written[pick] & (!read.valid | read_wins())))
  & (!v0 | room(0)) & (!v1 | room(1))
==>
  var replay_win: array [lane_t] of boolean;
  var chain_win: array [lane_t] of boolean;
  var new_win: array [lane_t] of boolean;
  var busy: array [bank_t] of boolean;
  var read_win: boolean;
  var ok: boolean;
  var found: boolean;
  var first: ptr_t;
  var b: bank_t;
  var e: element_t;
  var offered: array [lane_t] of boolean;
  var target: array [lane_t] of queue_t;
  var d: queue_t;
  var p: ptr_t;
  var next_s2: array [lane_t] of new_t;
  var counted: array [queue_t] of 0..LANES;
  var n: 0..REPLAY_DEPTH;
  var oldest: lane_t;
  var any: boolean;
  var present: array [age_t] of boolean;
  var rank: age_t;
begin
  if !v0 & !v1 & !drain then
    check_state();
  end;

  -- replay heads first, then the drain read
  for bb: bank_t do
    busy[bb] := false;
  end;
  for i: lane_t do
    replay_win[i] := replay_wins(i);
    if replay_win[i] then
      b := bank_of(replay[i].entry[0].e.ptr);
      assert !busy[b] "two accesses to one bank";
      busy[b] := true;
    end;
  end;
  for i: lane_t do
    chain_win[i] := head_chained(i);
    if chain_win[i] then
      b := bank_of(replay[i].entry[0].e.ptr);
      assert !busy[b] "two accesses to one bank";
      busy[b] := true;
    end;
  end;
  read_win := read_wins();
  if read_win then
    b := bank_of(read.ptr);
    assert !busy[b] "two accesses to one bank";
    busy[b] := true;
  end;
  -- a waiting head keeps its bank from the new elements even when not written
  for i: lane_t do
    if head_waits(i) then
      busy[bank_of(replay[i].entry[0].e.ptr)] := true;
    end;
  end;

  -- the oldest replayed element writes in every cycle but one taken by a held read
  any := false;
  oldest := 0;
  for i: lane_t do
    if replay[i].count > 0 then
      if !any then
        oldest := i;
        any := true;
      elsif replay[i].entry[0].age < replay[oldest].entry[0].age then
        oldest := i;
      end;
    end;
  end;
  if any then
    if !replay_win[oldest] then
      assert read_held() & bank_of(read.ptr) = bank_of(replay[oldest].entry[0].e.ptr)
        "oldest replayed element held back";
    end;
  end;
  if DRAIN_LOSS_CHECK = 1 & read.valid then
    assert read_win | !read.lost "drain read lost its bank twice";
  end;

  -- new elements in lane order, a queue's lanes only from its written pointer
  for i: lane_t do
    new_win[i] := false;
    if s2[i].valid then
      e := s2[i].e;
      ok := true;
      found := false;
      first := e.ptr;
      for j: lane_t do
        if j < i & s2[j].valid then
          if s2[j].e.q = e.q then
            if !found then
              first := s2[j].e.ptr;
              found := true;
            end;
            if !new_win[j] then
              ok := false;
            end;
          end;
        end;
      end;
      b := bank_of(e.ptr);
      new_win[i] := ok & (first = written[e.q] | follows_sure_head(e.q, first)) & !busy[b];
      if new_win[i] then
        busy[b] := true;
      end;
    end;
  end;

  -- S1 allocation, whole line, full queues drop the rest of their lanes
  offered[0] := v0;
  target[0] := q0;
  offered[1] := v1;
  target[1] := q1;
  for i: lane_t do
    next_s2[i].valid := false;
    undefine next_s2[i].e;
  end;
  for q: queue_t do
    counted[q] := 0;
  end;
  for i: lane_t do
    if offered[i] then
      d := target[i];
      p := step(tail[d], counted[d]);
      if distance(p, head[d]) < SLOTS then
        next_s2[i].valid := true;
        next_s2[i].e.q := d;
        next_s2[i].e.ptr := p;
        counted[d] := counted[d] + 1;
      end;
    end;
  end;
  for q: queue_t do
    tail[q] := step(tail[q], counted[q]);
  end;

  -- bank writes
  for i: lane_t do
    if replay_win[i] then
      e := replay[i].entry[0].e;
      assert e.ptr = written[e.q] "replay write out of slot order";
      assert isundefined(bank[e.q][e.ptr % SLOTS]) "unread slot overwritten";
      bank[e.q][e.ptr % SLOTS] := e.ptr;
      written[e.q] := step(written[e.q], 1);
    end;
  end;
  for i: lane_t do
    if chain_win[i] then
      e := replay[i].entry[0].e;
      assert e.ptr = written[e.q] "chained replay write out of slot order";
      assert isundefined(bank[e.q][e.ptr % SLOTS]) "unread slot overwritten";
      bank[e.q][e.ptr % SLOTS] := e.ptr;
      written[e.q] := step(written[e.q], 1);
    end;
  end;
  for i: lane_t do
    if new_win[i] then
      e := s2[i].e;
      assert e.ptr = written[e.q] "new write out of slot order";
      assert isundefined(bank[e.q][e.ptr % SLOTS]) "unread slot overwritten";
      bank[e.q][e.ptr % SLOTS] := e.ptr;
      written[e.q] := step(written[e.q], 1);
    end;
  end;

  -- drain read, then the next read issued against a credit
  if read_win then
    assert read.ptr = head[read.q] "drain out of slot order";
    assert !isundefined(bank[read.q][read.ptr % SLOTS]) "read of an unwritten slot";
    assert bank[read.q][read.ptr % SLOTS] = read.ptr "wrong data read";
    undefine bank[read.q][read.ptr % SLOTS];
    head[read.q] := step(head[read.q], 1);
    read.valid := false;
    undefine read.q;
    undefine read.ptr;
    undefine read.lost;
  end;
  if read.valid & (DRAIN_HOLDOVER = 1 | DRAIN_LOSS_CHECK = 1) then
    read.lost := true;
  end;
  if drain then
    assert !read.valid "read issued while one is pending";
    if DRAIN_HOLDOVER = 1 | DRAIN_LOSS_CHECK = 1 then
      read.lost := false;
    end;
    read.valid := true;
    read.q := pick;
    read.ptr := issued[pick];
    issued[pick] := step(issued[pick], 1);
  end;

  -- replay entries leave from the head and enter at the tail
  for i: lane_t do
    n := replay[i].count;
    if replay_win[i] | chain_win[i] then
      for k: 0..REPLAY_DEPTH-1 do
        if k > 0 & k < n then
          replay[i].entry[k-1] := replay[i].entry[k];
        end;
      end;
      n := n - 1;
      undefine replay[i].entry[n];
    end;
    if s2[i].valid & !new_win[i] then
      assert n < REPLAY_DEPTH "replay overflow";
      replay[i].entry[n].e := s2[i].e;
      replay[i].entry[n].age := LANES * REPLAY_DEPTH;
      n := n + 1;
    end;
    replay[i].count := n;
  end;

  -- renumber ages densely, the line just replayed last
  for a: age_t do
    present[a] := false;
  end;
  for i: lane_t do
    for k: 0..REPLAY_DEPTH-1 do
      if k < replay[i].count then
        present[replay[i].entry[k].age] := true;
      end;
    end;
  end;
  for i: lane_t do
    for k: 0..REPLAY_DEPTH-1 do
      if k < replay[i].count then
        rank := 0;
        for a: age_t do
          if present[a] & a < replay[i].entry[k].age then
            rank := rank + 1;
          end;
        end;
        replay[i].entry[k].age := rank;
      end;
    end;
  end;

  s2 := next_s2;
  if CANONICAL = 1 then
    canonicalise();
  end;
end;
end;

liveness "drains"
  forall q: queue_t do head[q] = tail[q] end
  & !read.valid
  & forall i: lane_t do !s2[i].valid & replay[i].count = 0 end;

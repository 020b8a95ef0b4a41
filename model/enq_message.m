-- write channel to slice input queue, one rule firing per clk_q edge

const
  INQ_DEPTH: 7;
  HOLD_THRESHOLD: 4;
  SKID_DEPTH: 2;
  REPEATERS: 1;
  TAGS: 4;
  -- 1 puts the bus and credit valids on the gated clock, which must fail
  GATED_VALIDS: 0;

type
  tag_t: 0..TAGS-1;
  line_t: record
    valid: boolean;
    tag: tag_t;
  end;

var
  -- front end, F0 is the input register with one skid entry behind it
  skid: array [0..SKID_DEPTH-1] of tag_t;
  skid_count: 0..SKID_DEPTH;
  wr_ready: boolean;
  f1: line_t;
  bus: line_t;
  credit: line_t;

  -- bus repeaters and slice
  repeater: array [1..REPEATERS] of line_t;
  s0: line_t;
  inq: array [0..INQ_DEPTH-1] of tag_t;
  inq_count: 0..INQ_DEPTH;
  hold: boolean;
  junction: boolean;

  -- bridge and checkers
  accept_tag: tag_t;
  credit_tag: tag_t;
  alloc_tag: tag_t;
  owed: 0..SKID_DEPTH+2;

function next_tag(t: tag_t): tag_t;
begin
  return (t + 1) % TAGS;
end;

procedure idle(var l: line_t);
begin
  l.valid := false;
  undefine l.tag;
end;

startstate "reset"
begin
  undefine skid;
  skid_count := 0;
  wr_ready := true;
  idle(f1);
  idle(bus);
  idle(credit);
  for r: 1..REPEATERS do
    idle(repeater[r]);
  end;
  idle(s0);
  undefine inq;
  inq_count := 0;
  hold := false;
  junction := false;
  accept_tag := 0;
  credit_tag := 0;
  alloc_tag := 0;
  owed := 0;
end;

-- offer: the bridge drives wr_valid
-- allocate: S1 takes the input queue head, otherwise allocation stalls
-- other_hold: hold from any other slice
ruleset offer: boolean; allocate: boolean; other_hold: boolean do
rule "clk_q edge"
  var stalled: boolean;
  var launch: boolean;
  var f1_takes: boolean;
  var skid_out: boolean;
  var accept: boolean;
  var count: 0..SKID_DEPTH+1;
  var queued: 0..INQ_DEPTH+1;
begin
  stalled := junction;
  launch := f1.valid & !stalled;

  -- bridge samples the credit register
  if credit.valid then
    assert owed > 0 "credit without an accepted line";
    assert credit.tag = credit_tag "credit out of order or repeated";
    credit_tag := next_tag(credit_tag);
    owed := owed - 1;
  end;

  -- S1 allocation from the input queue head
  queued := inq_count;
  if allocate & queued > 0 then
    assert inq[0] = alloc_tag "line lost, repeated or out of order";
    alloc_tag := next_tag(alloc_tag);
    for i: 1..INQ_DEPTH-1 do
      if i < queued then
        inq[i-1] := inq[i];
      end;
    end;
    queued := queued - 1;
    undefine inq[queued];
  end;

  -- S0 into the input queue
  if s0.valid then
    assert queued < INQ_DEPTH "input queue overflow";
    inq[queued] := s0.tag;
    queued := queued + 1;
  end;
  inq_count := queued;

  -- hold from the free entries after this edge, junction one edge later
  junction := hold | other_hold;
  hold := INQ_DEPTH - queued <= HOLD_THRESHOLD;

  -- bus hops
  s0 := repeater[REPEATERS];
  for r: 1..REPEATERS do
    if r < REPEATERS then
      repeater[REPEATERS+1-r] := repeater[REPEATERS-r];
    end;
  end;
  repeater[1] := bus;

  -- F2 launch and credit, held while the junction register is high
  if launch then
    bus := f1;
    credit := f1;
  elsif GATED_VALIDS = 1 & stalled then
    -- payload and valid both keep their value
  else
    idle(bus);
    idle(credit);
  end;

  -- F1 from the skid head
  f1_takes := !f1.valid | launch;
  skid_out := skid_count > 0 & f1_takes;
  if skid_out then
    f1.valid := true;
    f1.tag := skid[0];
    for i: 1..SKID_DEPTH-1 do
      if i < skid_count then
        skid[i-1] := skid[i];
      end;
    end;
    undefine skid[skid_count-1];
  elsif launch then
    idle(f1);
  end;

  -- F0 skid and registered wr_ready
  count := skid_count;
  if skid_out then
    count := count - 1;
  end;
  accept := offer & wr_ready;
  if accept then
    assert count < SKID_DEPTH "skid overflow";
    skid[count] := accept_tag;
    count := count + 1;
    accept_tag := next_tag(accept_tag);
    owed := owed + 1;
  end;
  skid_count := count;
  wr_ready := count < SKID_DEPTH;
end;
end;

-- every accepted line owes exactly one credit until the bridge has seen it
invariant "one credit per line"
  owed = skid_count + (f1.valid ? 1 : 0) + (credit.valid ? 1 : 0);

-- no state from which the block cannot empty once allocation resumes
liveness "drains"
  skid_count = 0 & !f1.valid & !bus.valid & !credit.valid
    & forall r: 1..REPEATERS do !repeater[r].valid end
    & !s0.valid & inq_count = 0;

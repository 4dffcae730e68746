-- SIZES
const
  LANES: 2;
  BANKS: 2;
  PATTERNS: 4;                         -- BANKS to the power LANES
  DEPTH: 2;                            -- head read FIFO entries and credits granted
  RETURN_STAGES: 2;                    -- credit registers from the FIFO pop to the PMU
  ENABLE_STAGES: 2;                    -- route register to the PMU read enable
  IDLE_STAGES: 2;                      -- PMU read idle back to the head
  VECTORS: 5;                          -- vectors issued in all
  ROUTE_CHANGES: 2;

type
  lane_t: 0..LANES - 1;
  bank_t: 0..BANKS - 1;
  sequence_t: 0..VECTORS - 1;
  vector_t: record
    lane: array [lane_t] of sequence_t;  -- which vector each lane was read for
  end;
  command_t: enum { HOLD, DROP, RAISE };

var
  -- READ GENERATOR
  next_sequence: 0..VECTORS;
  credits: 0..DEPTH;

  -- ISSUE REGISTER (cycle 0), losing lanes wait here
  issue_valid: boolean;
  issue_sequence: sequence_t;
  issue_pending: array [lane_t] of boolean;
  issue_bank: array [lane_t] of bank_t;

  -- MACRO READ ADDRESS REGISTER (cycle 1)
  address_valid: boolean;
  address_sequence: sequence_t;
  address_lanes: array [lane_t] of boolean;
  address_last: boolean;

  -- LANE HOLDING AND PMU OUTPUT REGISTERS (cycle 2)
  holding: array [lane_t] of sequence_t;
  output_valid: boolean;
  output_vector: vector_t;

  -- HEAD READ FIFO (cycle 3) AND CLUSTER OUTPUT REGISTER (cycle 4)
  fifo: array [0..DEPTH - 1] of vector_t;
  fifo_count: 0..DEPTH;
  cluster_valid: boolean;
  cluster_vector: vector_t;

  -- CREDIT RETURN, READ ENABLE AND IDLE REGISTERS
  return_path: array [0..RETURN_STAGES - 1] of boolean;
  enable_path: array [0..ENABLE_STAGES - 1] of boolean;   -- last stage is the PMU read enable
  idle_path: array [0..IDLE_STAGES - 1] of boolean;       -- first stage is the PMU output rd_idle

  -- HEAD ROUTE
  route_on: boolean;
  route_changes: 0..ROUTE_CHANGES;
  drain_wait: 0..ENABLE_STAGES + IDLE_STAGES;

  -- CONSUMER
  received: 0..VECTORS;

function read_enable(): boolean;
begin
  return enable_path[ENABLE_STAGES - 1];
end;

function vectors_in_flight(): 0..3;
var n: 0..3;
begin
  n := 0;
  if issue_valid then
    n := n + 1;
  end;
  if address_valid & address_last then
    n := n + 1;
  end;
  if output_valid then
    n := n + 1;
  end;
  return n;
end;

function pulses_in_flight(): 0..RETURN_STAGES;
var n: 0..RETURN_STAGES;
begin
  n := 0;
  for i: 0..RETURN_STAGES - 1 do
    if return_path[i] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- RESET
startstate "reset"
var patterns: 0..PATTERNS;
begin
  patterns := 1;
  for l: lane_t do
    patterns := patterns * BANKS;
  end;
  assert patterns = PATTERNS "PATTERNS must be BANKS to the power LANES";

  next_sequence := 0;
  credits := 0;

  issue_valid := false;
  undefine issue_sequence;
  undefine issue_pending;
  undefine issue_bank;

  address_valid := false;
  undefine address_sequence;
  undefine address_lanes;
  undefine address_last;

  undefine holding;
  output_valid := false;
  undefine output_vector;

  undefine fifo;
  fifo_count := 0;
  cluster_valid := false;
  undefine cluster_vector;

  for i: 0..RETURN_STAGES - 1 do
    return_path[i] := false;
  end;
  for i: 0..ENABLE_STAGES - 1 do
    enable_path[i] := false;
  end;
  for i: 0..IDLE_STAGES - 1 do
    idle_path[i] := true;
  end;

  route_on := false;
  route_changes := ROUTE_CHANGES;
  drain_wait := 0;
  received := 0;
end;

-- ONE CORE CYCLE
-- Inputs chosen freely each cycle: the lane banks of a new vector (PATTERNS
-- means the generator does not issue), vec_rd_ready, and the route command.
ruleset choice: 0..PATTERNS; ready: boolean; command: command_t do
rule "clock"
  received < VECTORS
==>
var
  fifo_before: 0..DEPTH;
  leaving: boolean;
  popped: boolean;
  returned: boolean;
  drained: boolean;
  idle: boolean;
  enable: boolean;
  enable_next: boolean;
  granted: array [lane_t] of boolean;
  remaining: boolean;
  stall: boolean;
  issued: boolean;
  code: 0..PATTERNS;
  i: 0..DEPTH + RETURN_STAGES + ENABLE_STAGES + IDLE_STAGES;
begin
  fifo_before := fifo_count;
  returned := return_path[RETURN_STAGES - 1];
  enable := read_enable();
  drained := drain_wait = 0 & fifo_count = 0 & !cluster_valid & idle_path[IDLE_STAGES - 1];
  idle := !enable & !issue_valid & !address_valid & !output_valid;

  -- cluster output register
  leaving := cluster_valid & ready;
  if leaving then
    for l: lane_t do
      assert cluster_vector.lane[l] = received "vector lost, repeated or out of order";
    end;
    received := received + 1;
  end;

  popped := fifo_count > 0 & (!cluster_valid | leaving);
  if popped then
    cluster_valid := true;
    cluster_vector := fifo[0];
    i := 0;
    while i < DEPTH - 1 do
      fifo[i] := fifo[i + 1];
      i := i + 1;
    end;
    undefine fifo[DEPTH - 1];
    fifo_count := fifo_count - 1;
  elsif leaving then
    cluster_valid := false;
    undefine cluster_vector;
  end;

  -- spine merge into the head FIFO
  if output_valid then
    assert fifo_before < DEPTH "head read FIFO overflows";
    fifo[fifo_count] := output_vector;
    fifo_count := fifo_count + 1;
  end;

  -- macro read, read crossbar, lane holding register
  output_valid := false;
  undefine output_vector;
  if address_valid then
    for l: lane_t do
      if address_lanes[l] then
        assert isundefined(holding[l]) "lane read twice";
        holding[l] := address_sequence;
      end;
    end;
    if address_last then
      for l: lane_t do
        assert !isundefined(holding[l]) "vector leaves the PMU with a lane missing";
      end;
      output_valid := true;
      output_vector.lane := holding;
      undefine holding;
    end;
  end;

  -- conflict check and grant, lowest lane wins each bank
  stall := false;
  if issue_valid then
    remaining := false;
    for l: lane_t do
      granted[l] := issue_pending[l];
      for k: lane_t do
        if k < l & issue_pending[k] & issue_bank[k] = issue_bank[l] then
          granted[l] := false;
        end;
      end;
      if issue_pending[l] & !granted[l] then
        remaining := true;
      end;
    end;

    address_valid := true;
    address_sequence := issue_sequence;
    address_lanes := granted;
    address_last := !remaining;

    if remaining then
      for l: lane_t do
        issue_pending[l] := issue_pending[l] & !granted[l];
      end;
      stall := true;
    else
      issue_valid := false;
      undefine issue_sequence;
      undefine issue_pending;
      undefine issue_bank;
    end;
  else
    address_valid := false;
    undefine address_sequence;
    undefine address_lanes;
    undefine address_last;
  end;

  -- issue
  issued := choice < PATTERNS & enable & credits > 0 & !stall & next_sequence < VECTORS;
  if issued then
    issue_valid := true;
    issue_sequence := next_sequence;
    code := choice;
    for l: lane_t do
      issue_pending[l] := true;
      issue_bank[l] := code % BANKS;
      code := code / BANKS;
    end;
    next_sequence := next_sequence + 1;
  end;

  -- credit counter
  -- Credits are cleared while the read enable is low and set to DEPTH on its
  -- rising edge, so a pulse arriving in either case is dropped.
  if ENABLE_STAGES = 1 then
    enable_next := route_on;
  else
    enable_next := enable_path[ENABLE_STAGES - 2];
  end;
  if !enable_next then
    credits := 0;
  elsif !enable then
    credits := DEPTH;
  else
    if issued then
      credits := credits - 1;
    end;
    if returned then
      assert credits < DEPTH "credit count exceeds the FIFO depth";
      credits := credits + 1;
    end;
  end;

  -- register paths
  i := RETURN_STAGES - 1;
  while i > 0 do
    return_path[i] := return_path[i - 1];
    i := i - 1;
  end;
  return_path[0] := popped;

  i := ENABLE_STAGES - 1;
  while i > 0 do
    enable_path[i] := enable_path[i - 1];
    i := i - 1;
  end;
  enable_path[0] := route_on;

  i := IDLE_STAGES - 1;
  while i > 0 do
    idle_path[i] := idle_path[i - 1];
    i := i - 1;
  end;
  idle_path[0] := idle;

  -- head route register
  -- After a drop the idle flag is ignored for ENABLE_STAGES + IDLE_STAGES - 1
  -- cycles, because until then it can still show the PMU before it saw the drop.
  if drain_wait > 0 then
    drain_wait := drain_wait - 1;
  end;
  if command = DROP & route_on & route_changes > 0 then
    route_on := false;
    route_changes := route_changes - 1;
    drain_wait := ENABLE_STAGES + IDLE_STAGES - 1;
  elsif command = RAISE & !route_on & drained then
    assert !issue_valid & !address_valid & !output_valid & fifo_count = 0 & !cluster_valid
      "route raised before the old stream drained";
    route_on := true;
  end;
end;
end;

-- CREDIT LOOP
invariant "credits never exceed the free FIFO entries"
  read_enable() -> credits + vectors_in_flight() + fifo_count + pulses_in_flight() <= DEPTH;

-- PROGRESS
liveness "every vector leaves the cluster"
  received = VECTORS;

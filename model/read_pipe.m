-- SIZES
const
  LANES: 2;
  BANKS: 2;
  PATTERNS: 4;                         -- BANKS to the power LANES
  DEPTH: 2;                            -- head read FIFO entries and credit pulses per open
  MERGE_STAGES: 1;                     -- merge registers between the spine register and the FIFO, 0 or 1
  DRAIN_CYCLES: 9;                     -- 3 enable stages, LANES - 1 replays, 4 registers, MERGE_STAGES
  VECTORS: 5;                          -- vectors issued in all
  ROUTE_CLOSES: 2;

type
  lane_t: 0..LANES - 1;
  bank_t: 0..BANKS - 1;
  sequence_t: 0..VECTORS - 1;
  route_t: 0..ROUTE_CLOSES;
  vector_t: record
    lane: array [lane_t] of sequence_t;  -- which vector each lane was read for
    route: route_t;                      -- which open of the stream it was read under
  end;
  lanes_t: array [lane_t] of boolean;
  command_t: enum { NONE, OPEN, CLOSE };

var
  -- HEAD ROUTE AND DRAIN TIMER
  open: boolean;
  idle: boolean;
  drain: 0..DRAIN_CYCLES;
  closes_left: 0..ROUTE_CLOSES;
  route: route_t;                      -- number of the last open, for checking only

  -- HEAD CREDIT PULSES
  pending: 0..DEPTH;
  granting: boolean;

  -- HEAD READ FIFO AND OUTPUT REGISTER
  fifo: array [0..DEPTH - 1] of vector_t;
  fifo_count: 0..DEPTH;
  out_valid: boolean;
  out_vector: vector_t;

  -- READ CONTROL, HEAD, SLICE AND PMU PORT REGISTERS
  head_enable: boolean;
  head_credit: boolean;
  head_select: boolean;
  slice_enable: boolean;
  slice_credit: boolean;
  slice_select: boolean;
  port_enable: boolean;
  port_credit: boolean;

  -- READ GENERATOR
  next_sequence: 0..VECTORS;
  credit: 0..DEPTH;

  -- VECTOR STAGE, losing lanes replay here
  stage_valid: boolean;
  stage_final: boolean;
  stage_sequence: sequence_t;
  stage_route: route_t;
  stage_request: lanes_t;
  stage_grant: lanes_t;
  stage_bank: array [lane_t] of bank_t;

  -- MACRO READ STAGE
  read_valid: boolean;
  read_last: boolean;
  read_sequence: sequence_t;
  read_route: route_t;
  read_lanes: lanes_t;

  -- LANE HOLDING AND PMU OUTPUT REGISTERS
  holding: array [lane_t] of sequence_t;
  rd_valid: boolean;
  rd_vector: vector_t;

  -- SPINE REGISTER IN THE SLICE
  spine_valid: boolean;
  spine_vector: vector_t;

  -- MERGE REGISTER OF A LONG ARM
  merge_valid: boolean;
  merge_vector: vector_t;

  -- CONSUMER
  received: 0..VECTORS;

function pulses_in_flight(): 0..3;
var n: 0..3;
begin
  n := 0;
  if head_credit then n := n + 1; end;
  if slice_credit then n := n + 1; end;
  if port_credit then n := n + 1; end;
  return n;
end;

function vectors_in_flight(): 0..5;
var n: 0..5;
begin
  n := 0;
  if stage_valid then n := n + 1; end;
  if read_valid & read_last then n := n + 1; end;
  if rd_valid then n := n + 1; end;
  if spine_valid then n := n + 1; end;
  if merge_valid then n := n + 1; end;
  return n;
end;

-- FIFO WRITE FROM THE MERGE
function fifo_write(): boolean;
begin
  if MERGE_STAGES = 0 then
    return spine_valid & slice_select;
  else
    return merge_valid;
  end;
end;

-- BANK GRANT, lowest requesting lane wins
procedure grant_lanes(var grant: lanes_t; var final: boolean);
begin
  final := true;
  for l: lane_t do
    grant[l] := stage_request[l];
    for k: lane_t do
      if k < l & stage_request[k] & stage_bank[k] = stage_bank[l] then
        grant[l] := false;
      end;
    end;
    if stage_request[l] & !grant[l] then
      final := false;
    end;
  end;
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
  assert MERGE_STAGES <= 1 "MERGE_STAGES must be 0 or 1";

  open := false;
  idle := true;
  drain := 0;
  closes_left := ROUTE_CLOSES;
  route := 0;

  pending := 0;
  granting := false;

  undefine fifo;
  fifo_count := 0;
  out_valid := false;
  undefine out_vector;

  head_enable := false;
  head_credit := false;
  head_select := false;
  slice_enable := false;
  slice_credit := false;
  slice_select := false;
  port_enable := false;
  port_credit := false;

  next_sequence := 0;
  credit := 0;

  stage_valid := false;
  stage_final := true;
  undefine stage_sequence;
  undefine stage_route;
  undefine stage_request;
  undefine stage_grant;
  undefine stage_bank;

  read_valid := false;
  read_last := false;
  undefine read_sequence;
  undefine read_route;
  undefine read_lanes;

  undefine holding;
  rd_valid := false;
  undefine rd_vector;

  spine_valid := false;
  undefine spine_vector;

  merge_valid := false;
  undefine merge_vector;

  received := 0;
end;

-- ONE CORE CYCLE
-- Inputs chosen freely each cycle: the lane banks of a new vector (PATTERNS
-- means the generator is not ready), vec_rd_ready, and a route write.
ruleset choice: 0..PATTERNS; ready: boolean; command: command_t do
rule "clock"
  received < VECTORS | (!open & !idle)
==>
var
  open_event: boolean;
  close_event: boolean;
  drained: boolean;
  pulse: boolean;
  leaving: boolean;
  pop: boolean;
  push: boolean;
  issue: boolean;
  fifo_before: 0..DEPTH;
  code: 0..PATTERNS;
begin
  -- combinational terms, all from the registers before the edge
  open_event := command = OPEN & idle;
  close_event := command = CLOSE & open & closes_left > 0;
  drained := drain = 0 & fifo_count = 0 & !out_valid;
  pulse := granting & pending != 0;
  leaving := out_valid & ready;
  pop := fifo_count != 0 & (!out_valid | ready);
  push := fifo_write();
  issue := choice < PATTERNS & port_enable & credit != 0
           & (!stage_valid | stage_final) & next_sequence < VECTORS;

  assert !(spine_valid & !slice_select) "vector dropped at the spine merge";

  -- consumer
  if leaving then
    assert out_vector.route = route "vector of a closed route delivered on the next one";
    for l: lane_t do
      assert out_vector.lane[l] = received "vector lost, repeated or out of order";
    end;
    received := received + 1;
  end;

  -- head output register and FIFO
  fifo_before := fifo_count;
  if pop then
    out_valid := true;
    out_vector := fifo[0];
    for j: 0..DEPTH - 2 do
      fifo[j] := fifo[j + 1];
    end;
    undefine fifo[DEPTH - 1];
    fifo_count := fifo_count - 1;
  elsif leaving then
    out_valid := false;
    undefine out_vector;
  end;

  if push then
    assert fifo_before < DEPTH | pop "head read FIFO overflows";
    if MERGE_STAGES = 0 then
      fifo[fifo_count] := spine_vector;
    else
      fifo[fifo_count] := merge_vector;
    end;
    fifo_count := fifo_count + 1;
  end;

  -- head credit pulses
  if open_event then
    pending := DEPTH;
  elsif !open then
    pending := 0;
  else
    if pop then
      assert pending < DEPTH | pulse "credit pulses exceed the FIFO depth";
      pending := pending + 1;
    end;
    if pulse then
      pending := pending - 1;
    end;
  end;
  granting := open;

  -- merge register
  if MERGE_STAGES = 1 then
    merge_valid := spine_valid & slice_select;
    if merge_valid then
      merge_vector := spine_vector;
    else
      undefine merge_vector;
    end;
  end;

  -- spine register
  spine_valid := rd_valid;
  if rd_valid then
    spine_vector := rd_vector;
  else
    undefine spine_vector;
  end;

  -- PMU lane holding and output registers
  if read_valid & !read_last then
    for l: lane_t do
      if read_lanes[l] then
        assert isundefined(holding[l]) "lane read twice";
        holding[l] := read_sequence;
      end;
    end;
  end;

  rd_valid := read_valid & read_last;
  undefine rd_vector;
  if read_valid & read_last then
    rd_vector.route := read_route;
    for l: lane_t do
      if read_lanes[l] then
        rd_vector.lane[l] := read_sequence;
      else
        assert !isundefined(holding[l]) "vector leaves the PMU with a lane missing";
        rd_vector.lane[l] := holding[l];
      end;
    end;
    undefine holding;
  end;

  -- macro read stage
  read_valid := stage_valid;
  read_last := stage_valid & stage_final;
  if stage_valid then
    read_sequence := stage_sequence;
    read_route := stage_route;
    read_lanes := stage_grant;
  else
    undefine read_sequence;
    undefine read_route;
    undefine read_lanes;
  end;

  -- vector stage
  if issue then
    stage_valid := true;
    stage_sequence := next_sequence;
    stage_route := route;
    code := choice;
    for l: lane_t do
      stage_request[l] := true;
      stage_bank[l] := code % BANKS;
      code := code / BANKS;
    end;
    grant_lanes(stage_grant, stage_final);
    next_sequence := next_sequence + 1;
  elsif stage_valid & !stage_final then
    for l: lane_t do
      stage_request[l] := stage_request[l] & !stage_grant[l];
    end;
    grant_lanes(stage_grant, stage_final);
  else
    stage_valid := false;
    stage_final := true;
    undefine stage_sequence;
    undefine stage_route;
    undefine stage_request;
    undefine stage_grant;
    undefine stage_bank;
  end;

  -- PMU read credits
  -- The count is held at zero while the registered enable is low, so a
  -- pulse arriving then is dropped.
  if !port_enable then
    credit := 0;
  else
    if issue then
      credit := credit - 1;
    end;
    if port_credit then
      assert credit < DEPTH "PMU read credits exceed the FIFO depth";
      credit := credit + 1;
    end;
  end;

  -- control registers towards the PMU
  port_enable := slice_enable;
  port_credit := slice_credit;
  slice_enable := head_enable;
  slice_credit := head_credit;
  slice_select := head_select;
  head_enable := open;
  head_credit := pulse;
  head_select := !idle;

  -- route register, drain timer and idle flag
  if close_event then
    drain := DRAIN_CYCLES;
    closes_left := closes_left - 1;
  elsif drain != 0 then
    drain := drain - 1;
  end;

  if open_event then
    idle := false;
  elsif !open & drained then
    idle := true;
  end;

  if open_event then
    open := true;
    route := ROUTE_CLOSES - closes_left;
  elsif close_event then
    open := false;
  end;
end;
end;

-- CREDIT LOOP
invariant "pending, pulses, credits, vectors in flight and FIFO entries fit the FIFO"
  pending + pulses_in_flight() + credit + vectors_in_flight() + fifo_count <= DEPTH;

-- ROUTE CHANGE
invariant "an idle stream has nothing left of its last route"
  idle -> !open & !port_enable & credit = 0 & !stage_valid & !read_valid & !rd_valid
          & !spine_valid & !merge_valid & fifo_count = 0 & !out_valid;

cover "the last vector of a closed route reaches the FIFO as the drain count ends"
  !open & drain = 1 & fifo_write();

cover "a late credit pulse is dropped at the PMU"
  port_credit & !port_enable;

cover "the head FIFO fills"
  fifo_count = DEPTH;

-- PROGRESS
liveness "every vector leaves the cluster"
  received = VECTORS;

liveness "a closed stream returns to idle"
  open | idle;

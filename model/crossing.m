-- SETTINGS
const
  ARMED: 1;                            -- 0 gives the crossing without the armed registers
  START: 0;                            -- 0 from power-up, 1 from a crossing left idle by earlier resets
  RST_PULSES: 1;                       -- rst_n pulses after power-up
  FRST_PULSES: 1;                      -- frst_n pulses after power-up
  ROUNDS: 0;                           -- quiet rounds within which the holds must end, 0 leaves it out
  RESPONSES: 1;                        -- 0 leaves out the check of the slave's responses
  ARM_WAIT: 1;                         -- 0 lets the fabric half arm at the first edge out of reset
  RATIO: 0;                            -- fewest clk edges between two fclk edges, 0 leaves it out

type
  sync_t: record
    meta: boolean;
    stable: boolean;
    fresh: boolean;                    -- input changed at the last edge of its own clock
  end;
  access_t: enum { NO_ACCESS, LAUNCHED, STARTED, FINISHED, CUT };
  edges_t: 0..3;
  rounds_t: 0..ROUNDS;
  register_t: enum {
    NOTHING,
    CORE_SYNC_RST_N, RESET_TOP_N, FABRIC_RST_N,
    CORE_HOLD, CORE_ARMED, CORE_HOLD_ACK, REQUEST_SEEN, BUSY, ACKNOWLEDGE_TOGGLE,
    BUS_VALID, BUS_BUSY, BUS_RESPONSE,
    FABRIC_HOLD_CORE, FABRIC_ARMED_CORE, FABRIC_HOLD_ACK_CORE, REQUEST_CORE,
    FABRIC_HOLD, FABRIC_ARMED, FABRIC_RST_LATE_N, FABRIC_SETTLE, REQUEST_TOGGLE, SLAVE_WAITING,
    CORE_RST_FABRIC_N, CORE_HOLD_FABRIC, CORE_ARMED_FABRIC, CORE_HOLD_ACK_FABRIC, ACKNOWLEDGE_FABRIC,
    FABRIC_HOLD_ACK
  };

var
  -- PINS
  rst_n: boolean;
  frst_n: boolean;
  rst_edges: edges_t;                  -- clk edges with rst_n low
  frst_edges: edges_t;                 -- fclk edges with frst_n low
  rst_count: 0..RST_PULSES;
  frst_count: 0..FRST_PULSES;

  -- CORE RESET
  core_reset_sync: sync_t;             -- stable is core_sync_rst_n
  reset_head_n: boolean;
  reset_spine_n: boolean;
  reset_slice_n: boolean;
  reset_top_n: boolean;                -- core_rst_n of the crossing

  -- FABRIC RESET
  fabric_reset_sync: sync_t;           -- stable is fabric_rst_n

  -- FABRIC HALF
  fabric_hold: boolean;
  fabric_armed: boolean;
  fabric_rst_late_n: boolean;          -- fabric_rst_n one fclk edge later
  fabric_hold_ack: boolean;
  fabric_settle: boolean;
  request_toggle: boolean;
  core_rst_sync: sync_t;
  core_hold_sync: sync_t;
  core_armed_sync: sync_t;
  core_hold_ack_sync: sync_t;
  acknowledge_sync: sync_t;

  -- CORE HALF
  core_hold: boolean;
  core_armed: boolean;
  core_hold_ack: boolean;
  request_seen: boolean;
  busy: boolean;
  acknowledge_toggle: boolean;
  bus_valid: boolean;
  fabric_hold_sync: sync_t;
  fabric_armed_sync: sync_t;
  fabric_hold_ack_sync: sync_t;
  request_sync: sync_t;

  -- CONFIGURATION BUS
  bus_busy: boolean;                   -- not idle
  bus_response: boolean;               -- resp_valid

  -- AHB SLAVE
  slave_waiting: boolean;

  -- CHECKING ONLY
  core_pulsed: boolean;
  fabric_pulsed: boolean;
  clk_started: boolean;                -- clk has run since power-up
  fclk_started: boolean;               -- fclk has run since power-up
  core_live: boolean;                  -- a reset has reached the core logic
  fabric_live: boolean;                -- a reset has reached the fabric logic
  reached: boolean;                    -- crossing reset reached the core half after both
  access: access_t;
  rounds: rounds_t;
  round_clk: boolean;
  round_fclk: boolean;
  clk_count: 0..RATIO;                 -- clk edges since the last fclk edge, up to RATIO

-- SYNCHRONIZER FLOPS
-- Only a change made at the last edge of the source clock, or at a pin, can
-- be close enough to an edge for the first flop to keep the old value. A
-- change is thus delayed by 2 or 3 edges, and two changes one source cycle
-- apart arrive in order.
procedure sample(var sync: sync_t; var input: boolean; capture: boolean);
begin
  if isundefined(sync.meta) then
    undefine sync.stable;
  else
    sync.stable := sync.meta;
  end;
  if isundefined(input) then
    undefine sync.meta;
  elsif capture then
    sync.meta := !input;
  else
    sync.meta := input;
  end;
  sync.fresh := false;
end;

function may_capture(var sync: sync_t; var input: boolean): boolean;
begin
  return sync.fresh & !isundefined(input);
end;

procedure steady(var sync: sync_t; value: boolean);
begin
  sync.meta := value;
  sync.stable := value;
  sync.fresh := false;
end;

procedure scramble(var sync: sync_t);
begin
  undefine sync.meta;
  undefine sync.stable;
  sync.fresh := false;
end;

procedure mark(var sync: sync_t; var old: boolean; new: boolean);
begin
  sync.fresh := isundefined(old) | old != new;
end;

procedure shift(var target: boolean; var source: boolean);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  end;
end;

-- DOMAIN STATE
-- Each clock stays stopped from power-up until its own reset is asserted.
-- From then until the reset reaches the logic of its domain, the domain may
-- hold anything, so each of its edges leaves its logic registers undefined.
function core_in_reset(): boolean;
begin
  return !core_reset_sync.stable | !reset_top_n;
end;

function core_runs(): boolean;
begin
  return core_live | core_in_reset();
end;

function fabric_runs(): boolean;
begin
  return fabric_live | !fabric_reset_sync.stable;
end;

function core_garbage(): boolean;
begin
  return clk_started & !core_live;
end;

function fabric_garbage(): boolean;
begin
  return fclk_started & !fabric_live;
end;

function both_reset(): boolean;
begin
  return reached;
end;

function link_ready(): boolean;
begin
  return fabric_reset_sync.stable & !fabric_hold & !core_hold_ack_sync.stable
         & !core_hold_sync.stable & core_rst_sync.stable & !fabric_settle;
end;

-- POWER-UP VALUES
-- An undefined register takes a value when an edge first needs it. Terms
-- that a reset forces are not read, so a register that the reset overwrites
-- is never split.
function core_unknown(): register_t;
begin
  if !fabric_garbage() then
    if isundefined(fabric_hold) then return FABRIC_HOLD; end;
    if isundefined(fabric_armed) then return FABRIC_ARMED; end;
    if isundefined(fabric_hold_ack) then return FABRIC_HOLD_ACK; end;
    if isundefined(request_toggle) then return REQUEST_TOGGLE; end;
  end;
  if isundefined(fabric_hold_sync.stable) then return FABRIC_HOLD_CORE; end;

  if !core_in_reset() then
    if isundefined(core_hold) then return CORE_HOLD; end;
    if isundefined(core_armed) then return CORE_ARMED; end;
    if isundefined(core_hold_ack) then return CORE_HOLD_ACK; end;
    if isundefined(request_seen) then return REQUEST_SEEN; end;
    if isundefined(busy) then return BUSY; end;
    if isundefined(acknowledge_toggle) then return ACKNOWLEDGE_TOGGLE; end;
    if isundefined(bus_valid) then return BUS_VALID; end;
    if isundefined(bus_busy) then return BUS_BUSY; end;
    if isundefined(bus_response) then return BUS_RESPONSE; end;
    if isundefined(fabric_armed_sync.stable) then return FABRIC_ARMED_CORE; end;
    if isundefined(fabric_hold_ack_sync.stable) then return FABRIC_HOLD_ACK_CORE; end;
    if isundefined(request_sync.stable) then return REQUEST_CORE; end;
    return NOTHING;
  end;

  -- clear
  if !fabric_hold_sync.stable then
    if isundefined(fabric_hold_ack_sync.stable) then return FABRIC_HOLD_ACK_CORE; end;
    if fabric_hold_ack_sync.stable & isundefined(core_hold) then return CORE_HOLD; end;
  end;

  -- armed
  if core_reset_sync.stable then
    if isundefined(core_hold) then return CORE_HOLD; end;
    if core_hold then
      if isundefined(core_armed) then return CORE_ARMED; end;
      if isundefined(fabric_hold_ack_sync.stable) then return FABRIC_HOLD_ACK_CORE; end;
    end;
  end;

  -- acknowledge
  if fabric_hold_sync.stable then
    if isundefined(fabric_armed_sync.stable) then return FABRIC_ARMED_CORE; end;
    if ARMED = 0 | fabric_armed_sync.stable then
      if isundefined(acknowledge_toggle) then return ACKNOWLEDGE_TOGGLE; end;
      if !acknowledge_toggle & isundefined(request_seen) then return REQUEST_SEEN; end;
    end;
  end;

  -- configuration bus
  if reset_top_n then
    if isundefined(bus_busy) then return BUS_BUSY; end;
    if !bus_busy & isundefined(bus_valid) then return BUS_VALID; end;
  end;

  return NOTHING;
end;

function fabric_unknown(): register_t;
begin
  if !core_garbage() then
    if isundefined(core_hold) then return CORE_HOLD; end;
    if isundefined(core_armed) then return CORE_ARMED; end;
    if isundefined(core_hold_ack) then return CORE_HOLD_ACK; end;
    if isundefined(acknowledge_toggle) then return ACKNOWLEDGE_TOGGLE; end;
  end;
  if isundefined(core_hold_sync.stable) then return CORE_HOLD_FABRIC; end;

  if fabric_reset_sync.stable then
    if isundefined(fabric_hold) then return FABRIC_HOLD; end;
    if isundefined(fabric_armed) then return FABRIC_ARMED; end;
    if ARM_WAIT = 1 & isundefined(fabric_rst_late_n) then return FABRIC_RST_LATE_N; end;
    if isundefined(fabric_settle) then return FABRIC_SETTLE; end;
    if isundefined(request_toggle) then return REQUEST_TOGGLE; end;
    if isundefined(slave_waiting) then return SLAVE_WAITING; end;
    if isundefined(core_rst_sync.stable) then return CORE_RST_FABRIC_N; end;
    if isundefined(core_armed_sync.stable) then return CORE_ARMED_FABRIC; end;
    if isundefined(core_hold_ack_sync.stable) then return CORE_HOLD_ACK_FABRIC; end;
    if isundefined(acknowledge_sync.stable) then return ACKNOWLEDGE_FABRIC; end;
    return NOTHING;
  end;

  -- acknowledge
  if core_hold_sync.stable then
    if isundefined(core_armed_sync.stable) then return CORE_ARMED_FABRIC; end;
    if (ARMED = 0 | core_armed_sync.stable) & isundefined(request_toggle) then return REQUEST_TOGGLE; end;
  end;

  -- clear
  if !core_hold_sync.stable then
    if isundefined(core_hold_ack_sync.stable) then return CORE_HOLD_ACK_FABRIC; end;
    if core_hold_ack_sync.stable & isundefined(fabric_hold) then return FABRIC_HOLD; end;
  end;

  return NOTHING;
end;

function unknown(): register_t;
var register: register_t;
begin
  if clk_started then
    if isundefined(core_reset_sync.stable) then return CORE_SYNC_RST_N; end;
    if isundefined(reset_top_n) then return RESET_TOP_N; end;
    if core_runs() then
      register := core_unknown();
      if register != NOTHING then return register; end;
    elsif !fabric_garbage() then
      if isundefined(fabric_hold) then return FABRIC_HOLD; end;
      if isundefined(fabric_armed) then return FABRIC_ARMED; end;
      if isundefined(fabric_hold_ack) then return FABRIC_HOLD_ACK; end;
      if isundefined(request_toggle) then return REQUEST_TOGGLE; end;
    end;
  end;

  if fclk_started then
    if isundefined(fabric_reset_sync.stable) then return FABRIC_RST_N; end;
    if fabric_runs() then
      register := fabric_unknown();
      if register != NOTHING then return register; end;
    elsif !core_garbage() then
      if isundefined(core_hold) then return CORE_HOLD; end;
      if isundefined(core_armed) then return CORE_ARMED; end;
      if isundefined(core_hold_ack) then return CORE_HOLD_ACK; end;
      if isundefined(acknowledge_toggle) then return ACKNOWLEDGE_TOGGLE; end;
    end;
  end;
  return NOTHING;
end;

procedure resolve(register: register_t; value: boolean);
begin
  switch register
  case CORE_SYNC_RST_N: core_reset_sync.stable := value;
  case RESET_TOP_N: reset_top_n := value;
  case FABRIC_RST_N: fabric_reset_sync.stable := value;
  case CORE_HOLD: core_hold := value;
  case CORE_ARMED: core_armed := value;
  case CORE_HOLD_ACK: core_hold_ack := value;
  case REQUEST_SEEN: request_seen := value;
  case BUSY: busy := value;
  case ACKNOWLEDGE_TOGGLE: acknowledge_toggle := value;
  case BUS_VALID: bus_valid := value;
  case BUS_BUSY: bus_busy := value;
  case BUS_RESPONSE: bus_response := value;
  case FABRIC_HOLD_CORE: fabric_hold_sync.stable := value;
  case FABRIC_ARMED_CORE: fabric_armed_sync.stable := value;
  case FABRIC_HOLD_ACK_CORE: fabric_hold_ack_sync.stable := value;
  case REQUEST_CORE: request_sync.stable := value;
  case FABRIC_HOLD: fabric_hold := value;
  case FABRIC_ARMED: fabric_armed := value;
  case FABRIC_RST_LATE_N: fabric_rst_late_n := value;
  case FABRIC_HOLD_ACK: fabric_hold_ack := value;
  case FABRIC_SETTLE: fabric_settle := value;
  case REQUEST_TOGGLE: request_toggle := value;
  case SLAVE_WAITING: slave_waiting := value;
  case CORE_RST_FABRIC_N: core_rst_sync.stable := value;
  case CORE_HOLD_FABRIC: core_hold_sync.stable := value;
  case CORE_ARMED_FABRIC: core_armed_sync.stable := value;
  case CORE_HOLD_ACK_FABRIC: core_hold_ack_sync.stable := value;
  case ACKNOWLEDGE_FABRIC: acknowledge_sync.stable := value;
  end;
end;

-- QUIET ROUNDS
-- A round ends once both clocks have had an edge. Rounds are counted while
-- both domains have been reset and both resets are high.
procedure count_round();
begin
  if ROUNDS = 0 | !both_reset() | !rst_n | !frst_n then
    rounds := 0;
    round_clk := false;
    round_fclk := false;
  elsif round_clk & round_fclk then
    if rounds < ROUNDS then
      rounds := rounds + 1;
    end;
    round_clk := false;
    round_fclk := false;
  end;
end;

function settled(): boolean;
begin
  return !isundefined(core_hold) & !isundefined(fabric_hold) & !isundefined(fabric_settle)
         & !isundefined(fabric_reset_sync.stable) & !isundefined(core_hold_ack_sync.stable)
         & !isundefined(core_hold_sync.stable) & !isundefined(core_rst_sync.stable)
         & !core_hold & link_ready();
end;

-- START
startstate "start"
begin
  rst_n := true;
  frst_n := true;
  rst_edges := 0;
  frst_edges := 0;
  rst_count := 0;
  frst_count := 0;
  access := NO_ACCESS;
  rounds := 0;
  round_clk := false;
  round_fclk := false;
  clk_count := 0;

  if START = 0 then
    scramble(core_reset_sync);
    undefine reset_head_n;
    undefine reset_spine_n;
    undefine reset_slice_n;
    undefine reset_top_n;
    scramble(fabric_reset_sync);

    undefine fabric_hold;
    undefine fabric_hold_ack;
    undefine fabric_settle;
    undefine request_toggle;
    if ARM_WAIT = 1 then
      undefine fabric_rst_late_n;
    else
      fabric_rst_late_n := true;
    end;
    scramble(core_rst_sync);
    scramble(core_hold_sync);
    scramble(core_hold_ack_sync);
    scramble(acknowledge_sync);

    undefine core_hold;
    undefine core_hold_ack;
    undefine request_seen;
    undefine busy;
    undefine acknowledge_toggle;
    undefine bus_valid;
    scramble(fabric_hold_sync);
    scramble(fabric_hold_ack_sync);
    scramble(request_sync);

    undefine bus_busy;
    undefine bus_response;
    undefine slave_waiting;

    core_pulsed := false;
    fabric_pulsed := false;
    clk_started := false;
    fclk_started := false;
    core_live := false;
    fabric_live := false;
    reached := false;
  else
    steady(core_reset_sync, true);
    reset_head_n := true;
    reset_spine_n := true;
    reset_slice_n := true;
    reset_top_n := true;
    steady(fabric_reset_sync, true);

    fabric_hold := false;
    fabric_hold_ack := false;
    fabric_rst_late_n := true;
    fabric_settle := false;
    request_toggle := false;
    steady(core_rst_sync, true);
    steady(core_hold_sync, false);
    steady(core_hold_ack_sync, false);
    steady(acknowledge_sync, false);

    core_hold := false;
    core_hold_ack := false;
    request_seen := false;
    busy := false;
    acknowledge_toggle := false;
    bus_valid := false;
    steady(fabric_hold_sync, false);
    steady(fabric_hold_ack_sync, false);
    steady(request_sync, false);

    bus_busy := false;
    bus_response := false;
    slave_waiting := false;

    core_pulsed := true;
    fabric_pulsed := true;
    clk_started := true;
    fclk_started := true;
    core_live := true;
    fabric_live := true;
    reached := true;
  end;

  -- the crossing without the armed registers keeps them low
  if ARMED = 1 & START = 0 then
    undefine fabric_armed;
    undefine core_armed;
    scramble(core_armed_sync);
    scramble(fabric_armed_sync);
  else
    fabric_armed := false;
    core_armed := false;
    steady(core_armed_sync, false);
    steady(fabric_armed_sync, false);
  end;
end;

ruleset value: boolean do
rule "power-up value"
  unknown() != NOTHING
==>
begin
  resolve(unknown(), value);
end;
end;

-- CLK EDGE
ruleset reset_capture: boolean; hold_capture: boolean; armed_capture: boolean;
        hold_ack_capture: boolean; request_capture: boolean; respond: boolean do
rule "clk edge"
  (!reset_capture | core_reset_sync.fresh)
  & (!hold_capture | may_capture(fabric_hold_sync, fabric_hold))
  & (!armed_capture | may_capture(fabric_armed_sync, fabric_armed))
  & (!hold_ack_capture | may_capture(fabric_hold_ack_sync, fabric_hold_ack))
  & (!request_capture | may_capture(request_sync, request_toggle))
  & clk_started & unknown() = NOTHING
  & (!respond | (core_runs() & reset_top_n & (bus_busy | bus_valid)))
==>
var
  in_reset: boolean;
  core_clear: boolean;
  core_block: boolean;
  start: boolean;
  finish: boolean;
  next_hold: boolean;
  next_armed: boolean;
  next_hold_ack: boolean;
  next_acknowledge: boolean;
begin
  if core_runs() then
    core_live := true;
    in_reset := core_in_reset();

    -- handshake
    core_clear := fabric_hold_sync.stable | (fabric_hold_ack_sync.stable & core_hold);
    core_block := in_reset | core_hold | fabric_hold_ack_sync.stable | fabric_hold_sync.stable | core_hold_ack;
    start := !core_block & (request_sync.stable != request_seen) & !busy & !bus_busy;
    finish := !core_block & busy & bus_response;

    if ARMED = 1 then
      next_hold := in_reset | (core_hold & !(fabric_hold_ack_sync.stable & core_armed & !acknowledge_toggle & !request_seen));
      next_armed := core_reset_sync.stable & core_hold & (core_armed | !fabric_hold_ack_sync.stable);
      next_hold_ack := fabric_hold_sync.stable & fabric_armed_sync.stable & !acknowledge_toggle & !request_seen;
    else
      next_hold := in_reset | (core_hold & !(fabric_hold_ack_sync.stable & !acknowledge_toggle & !request_seen));
      next_armed := false;
      next_hold_ack := fabric_hold_sync.stable & !acknowledge_toggle & !request_seen;
    end;

    -- access bookkeeping
    if (in_reset | core_clear) & core_pulsed & fabric_pulsed & fabric_live then
      reached := true;
    end;
    if start then
      if both_reset() then
        assert access = LAUNCHED "start without a launched access that is still to be served";
      end;
      if access = LAUNCHED then
        access := STARTED;
      end;
    end;
    if finish & access = STARTED then
      access := FINISHED;
    end;

    -- configuration bus
    if !reset_top_n then
      bus_busy := false;
      bus_response := false;
    elsif bus_busy then
      bus_busy := !respond;
      bus_response := respond;
    else
      -- a cluster register answers in the next cycle, a PMU later
      bus_response := bus_valid & respond;
      bus_busy := bus_valid & !respond;
    end;

    -- toggles
    if core_clear then
      request_seen := false;
      next_acknowledge := false;
    else
      if start then
        request_seen := request_sync.stable;
      end;
      if finish then
        next_acknowledge := !acknowledge_toggle;
      elsif isundefined(acknowledge_toggle) then
        undefine next_acknowledge;
      else
        next_acknowledge := acknowledge_toggle;
      end;
    end;

    if core_block then
      busy := false;
      bus_valid := false;
    else
      bus_valid := start;
      if start then
        busy := true;
      elsif finish then
        busy := false;
      end;
    end;

    -- outputs towards the fabric half
    mark(core_hold_sync, core_hold, next_hold);
    mark(core_armed_sync, core_armed, next_armed);
    mark(core_hold_ack_sync, core_hold_ack, next_hold_ack);
    if isundefined(next_acknowledge) then
      acknowledge_sync.fresh := false;
      undefine acknowledge_toggle;
    else
      mark(acknowledge_sync, acknowledge_toggle, next_acknowledge);
      acknowledge_toggle := next_acknowledge;
    end;
    core_hold := next_hold;
    core_armed := next_armed;
    core_hold_ack := next_hold_ack;

  else
    undefine core_hold;
    undefine core_hold_ack;
    undefine request_seen;
    undefine busy;
    undefine acknowledge_toggle;
    undefine bus_valid;
    undefine bus_busy;
    undefine bus_response;
    core_hold_sync.fresh := true;
    core_hold_ack_sync.fresh := true;
    acknowledge_sync.fresh := true;
    if ARMED = 1 then
      undefine core_armed;
      core_armed_sync.fresh := true;
    end;
  end;

  sample(fabric_hold_sync, fabric_hold, hold_capture);
  if ARMED = 1 then
    sample(fabric_armed_sync, fabric_armed, armed_capture);
  end;
  sample(fabric_hold_ack_sync, fabric_hold_ack, hold_ack_capture);
  sample(request_sync, request_toggle, request_capture);

  -- reset pipeline
  shift(reset_top_n, reset_slice_n);
  shift(reset_slice_n, reset_spine_n);
  shift(reset_spine_n, reset_head_n);
  shift(reset_head_n, core_reset_sync.stable);
  sample(core_reset_sync, rst_n, reset_capture);

  if !rst_n & rst_edges < 3 then
    rst_edges := rst_edges + 1;
  end;
  if clk_count < RATIO then
    clk_count := clk_count + 1;
  end;
  round_clk := true;
  count_round();
end;
end;

-- FCLK EDGE
-- The slave launches from REQUEST, which it left at the first edge that
-- sampled frst_n low. Like the RTL slave it does not look at link_busy. The
-- host makes no access before both domains have been reset.
ruleset reset_capture: boolean; rst_capture: boolean; hold_capture: boolean;
        armed_capture: boolean; hold_ack_capture: boolean; acknowledge_capture: boolean;
        launch: boolean do
rule "fclk edge"
  (!reset_capture | fabric_reset_sync.fresh)
  & (!rst_capture | core_rst_sync.fresh)
  & (!hold_capture | may_capture(core_hold_sync, core_hold))
  & (!armed_capture | may_capture(core_armed_sync, core_armed))
  & (!hold_ack_capture | may_capture(core_hold_ack_sync, core_hold_ack))
  & (!acknowledge_capture | may_capture(acknowledge_sync, acknowledge_toggle))
  & fclk_started & unknown() = NOTHING
  & clk_count = RATIO
  & (!launch | (both_reset() & fabric_runs() & link_ready() & !slave_waiting & (frst_n | frst_edges = 0)))
==>
var
  fabric_rst_n: boolean;
  fabric_block: boolean;
  fabric_clear: boolean;
  ready: boolean;
  next_hold: boolean;
  next_armed: boolean;
  next_hold_ack: boolean;
  next_toggle: boolean;
begin
  if fabric_runs() then
    fabric_live := true;
    fabric_rst_n := fabric_reset_sync.stable;

    -- handshake
    fabric_block := !fabric_rst_n | fabric_hold | core_hold_ack_sync.stable
                    | core_hold_sync.stable | !core_rst_sync.stable;
    fabric_clear := core_hold_sync.stable | (core_hold_ack_sync.stable & fabric_hold);
    ready := link_ready();

    if ARMED = 1 then
      next_hold := !fabric_rst_n | (fabric_hold & !(core_hold_ack_sync.stable & fabric_armed & !request_toggle));
      next_armed := fabric_rst_n & fabric_rst_late_n & fabric_hold & (fabric_armed | !core_hold_ack_sync.stable);
      next_hold_ack := core_hold_sync.stable & core_armed_sync.stable & !request_toggle;
    else
      next_hold := !fabric_rst_n | (fabric_hold & !(core_hold_ack_sync.stable & !request_toggle));
      next_armed := false;
      next_hold_ack := core_hold_sync.stable & !request_toggle;
    end;

    if fabric_block then
      fabric_settle := true;
    elsif !acknowledge_sync.stable then
      fabric_settle := false;
    end;

    if fabric_clear then
      next_toggle := false;
    elsif launch then
      next_toggle := !request_toggle;
    elsif !isundefined(request_toggle) then
      next_toggle := request_toggle;
    else
      undefine next_toggle;
    end;

    -- access bookkeeping
    -- A request toggle cleared before the core took it drops the access.
    if fabric_clear & access = LAUNCHED then
      access := CUT;
    end;
    if launch & both_reset() then
      access := LAUNCHED;
    end;

    -- slave
    if !frst_n | !ready then
      slave_waiting := false;
    elsif launch then
      slave_waiting := true;
    elsif slave_waiting & request_toggle = acknowledge_sync.stable then
      if RESPONSES = 1 & both_reset() & access != NO_ACCESS then
        assert access = FINISHED "response for an access that was not served";
      end;
      slave_waiting := false;
    end;

    -- outputs towards the core half
    mark(fabric_hold_sync, fabric_hold, next_hold);
    mark(fabric_armed_sync, fabric_armed, next_armed);
    mark(fabric_hold_ack_sync, fabric_hold_ack, next_hold_ack);
    if isundefined(next_toggle) then
      request_sync.fresh := false;
    else
      mark(request_sync, request_toggle, next_toggle);
      request_toggle := next_toggle;
    end;
    fabric_hold := next_hold;
    fabric_armed := next_armed;
    fabric_hold_ack := next_hold_ack;
    if ARM_WAIT = 1 then
      fabric_rst_late_n := fabric_rst_n;
    end;

  else
    undefine fabric_hold;
    undefine fabric_hold_ack;
    undefine fabric_settle;
    undefine request_toggle;
    if ARM_WAIT = 1 then
      undefine fabric_rst_late_n;
    end;
    if frst_n then
      undefine slave_waiting;
    else
      slave_waiting := false;
    end;
    fabric_hold_sync.fresh := true;
    fabric_hold_ack_sync.fresh := true;
    request_sync.fresh := true;
    if ARMED = 1 then
      undefine fabric_armed;
      fabric_armed_sync.fresh := true;
    end;
  end;

  sample(core_rst_sync, rst_n, rst_capture);
  sample(core_hold_sync, core_hold, hold_capture);
  if ARMED = 1 then
    sample(core_armed_sync, core_armed, armed_capture);
  end;
  sample(core_hold_ack_sync, core_hold_ack, hold_ack_capture);
  sample(acknowledge_sync, acknowledge_toggle, acknowledge_capture);

  sample(fabric_reset_sync, frst_n, reset_capture);

  if !frst_n & frst_edges < 3 then
    frst_edges := frst_edges + 1;
  end;
  clk_count := 0;
  round_fclk := true;
  count_round();
end;
end;

-- RESETS
-- A stopped clock is a clock without edges, so each reset stays low for 3
-- edges of its own clock and is released only after them. frst_n is
-- released just after an fclk edge and is sampled cleanly then.
rule "assert rst_n"
  rst_n & rst_count < RST_PULSES
==>
begin
  clk_started := true;
  rst_n := false;
  rst_count := rst_count + 1;
  rst_edges := 0;
  core_reset_sync.fresh := true;
  core_rst_sync.fresh := true;
  count_round();
end;

rule "release rst_n"
  !rst_n & rst_edges = 3
==>
begin
  rst_n := true;
  rst_edges := 0;
  core_pulsed := true;
  core_reset_sync.fresh := true;
  core_rst_sync.fresh := true;
  count_round();
end;

rule "assert frst_n"
  frst_n & frst_count < FRST_PULSES
==>
begin
  fclk_started := true;
  frst_n := false;
  frst_count := frst_count + 1;
  frst_edges := 0;
  fabric_reset_sync.fresh := true;
  count_round();
end;

rule "release frst_n"
  !frst_n & frst_edges = 3
==>
begin
  frst_n := true;
  frst_edges := 0;
  fabric_pulsed := true;
  count_round();
end;

-- PROGRESS
invariant "the holds end and the link is ready within ROUNDS quiet rounds"
  ROUNDS = 0 | rounds < ROUNDS | unknown() != NOTHING | settled();

cover "an access is served after both resets"
  access = FINISHED;

cover "a reset drops a launched access"
  access = CUT;

const
  LANE_COUNT: 3;
  PERIOD: 3;
  PHASES: 2;
  FETCH_TICKS: 1;
  CROSSING: 1;

  -- faults for make bad: 1 lead one tick short of the fetch,
  -- 2 host names an S off a phase-0 read
  FAULT: 0;

  -- a register table access can hold the macros for one tick, so the fetch
  -- lands after FETCH_TICKS or FETCH_TICKS + 1 ticks; the selects for S are
  -- computed in tick S - 1 from a landing seen at the start of that tick
  MIN_LEAD: (FAULT = 1) ? FETCH_TICKS + 1 : FETCH_TICKS + 2;
  LEAD_MAX: FETCH_TICKS + 2 + CROSSING + PERIOD;
  LEFT_MIN: -CROSSING - 2;

type
  Lane: scalarset(LANE_COUNT);
  Config: record
    full: boolean;
    lane: Lane;
  end;
  Left: LEFT_MIN..LEAD_MAX;
  Lead: -1..LEAD_MAX;
  Age: 0..CROSSING;
  Kind: enum { ARM, TABLE };
  Outcome: enum {
    ACCEPTED, REFUSED_LEAD, REFUSED_CONFIG, REFUSED_ARMED, TABLE_DONE
  };
  Asked: enum { NOTHING, ASKED_ARM, ASKED_TABLE };

var
  -- read schedule
  slot: 0..PERIOD-1;
  phase: 0..PHASES-1;

  -- far end
  far_config: Config;
  far_pending: boolean;
  far_next: Config;
  far_left: Left;

  -- lane health
  failed: array[Lane] of boolean;
  report: array[Lane] of boolean;

  -- register port
  request: record
    busy: boolean;
    kind: Kind;
    config_ok: boolean;
    config: Config;
    left: Left;
    age: Age;
  end;
  reply: record
    busy: boolean;
    outcome: Outcome;
    age: Age;
  end;

  -- csr
  fail_seen: array[Lane] of boolean;
  no_row: boolean;
  irq_failed: boolean;
  irq_refused: boolean;
  irq_done: boolean;
  irq_no_row: boolean;

  -- tables and sequencer
  armed: boolean;
  armed_config: Config;
  armed_left: Left;
  fetch_busy: boolean;
  fetch_config: Config;
  fetch_left: 0..FETCH_TICKS;
  landing_busy: boolean;
  landing_config: Config;
  macro_register: boolean;
  shadow_valid: boolean;
  shadow_config: Config;
  active: Config;

  -- host software
  host_asked: Asked;
  host_config: Config;
  host_left: Left;
  host_pending: boolean;
  host_target: Config;
  host_failed: array[Lane] of boolean;
  host_no_row: boolean;

-- helpers

function full_config(): Config;
var c: Config;
begin
  c.full := true;
  undefine c.lane;
  return c;
end;

function lane_config(l: Lane): Config;
var c: Config;
begin
  c.full := false;
  c.lane := l;
  return c;
end;

function excludes(c: Config; l: Lane): boolean;
begin
  return !c.full & c.lane = l;
end;

function seen_failures(): 0..LANE_COUNT;
var n: 0..LANE_COUNT;
begin
  n := 0;
  for l: Lane do
    if fail_seen[l] then
      n := n + 1;
    end;
  end;
  return n;
end;

function lane_failures(): 0..LANE_COUNT;
var n: 0..LANE_COUNT;
begin
  n := 0;
  for l: Lane do
    if failed[l] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- phase-0 read ticks from now
function phase_zero_in(ticks: Lead): boolean;
var s: 0..PERIOD-1;
var p: 0..PHASES-1;
begin
  if ticks < 0 then
    return false;
  end;
  s := slot;
  p := phase;
  for i := 1 to ticks do
    if s != 0 then
      p := (p + 1) % PHASES;
    end;
    s := (s + 1) % PERIOD;
  end;
  return s != 0 & p = 0;
end;

-- leads the host names: in the past, one short, or on a phase-0 read
function lead_allowed(lead: Lead): boolean;
begin
  if lead = -1 | lead = MIN_LEAD - 1 then
    return true;
  end;
  return lead >= MIN_LEAD & (FAULT = 2 | phase_zero_in(lead));
end;

function request_executable(): boolean;
begin
  return request.kind = ARM | (!fetch_busy & !macro_register);
end;

procedure send_arm(ok: boolean; c: Config; lead: Lead);
begin
  request.busy := true;
  request.kind := ARM;
  request.config_ok := ok;
  request.config := c;
  request.left := lead;
  request.age := 0;
  host_asked := ASKED_ARM;
  host_config := c;
  host_left := lead;
end;

startstate
begin
  slot := 0;
  phase := 0;

  far_config := full_config();
  far_pending := false;
  undefine far_next;
  undefine far_left;

  for l: Lane do
    failed[l] := false;
    report[l] := false;
    fail_seen[l] := false;
    host_failed[l] := false;
  end;

  request.busy := false;
  undefine request.kind;
  undefine request.config_ok;
  undefine request.config;
  undefine request.left;
  undefine request.age;
  reply.busy := false;
  undefine reply.outcome;
  undefine reply.age;

  no_row := false;
  irq_failed := false;
  irq_refused := false;
  irq_done := false;
  irq_no_row := false;

  armed := false;
  undefine armed_config;
  undefine armed_left;
  fetch_busy := false;
  undefine fetch_config;
  undefine fetch_left;
  landing_busy := false;
  undefine landing_config;
  macro_register := false;
  shadow_valid := false;
  undefine shadow_config;
  active := full_config();

  host_asked := NOTHING;
  undefine host_config;
  undefine host_left;
  host_pending := false;
  host_target := full_config();
  host_no_row := false;
end;

-- bad or lost marker fails the lane

ruleset l: Lane do
  rule "bad marker"
    slot = 0 & !failed[l]
  ==>
  begin
    failed[l] := true;
    report[l] := true;
  end;
end;

-- sts_failed reaches the csr

ruleset l: Lane do
  rule "failure report"
    report[l]
  ==>
  begin
    if fail_seen[l] then
      error "a lane was reported failed twice";
    end;
    report[l] := false;
    fail_seen[l] := true;
    irq_failed := true;
    if seen_failures() >= 2 & !no_row then
      no_row := true;
      irq_no_row := true;
    end;
  end;
end;

-- host arms for its failed lane

ruleset f: Lane; lead: Lead do
  rule "host arms for a failed lane"
    host_asked = NOTHING & !reply.busy
    & host_failed[f]
    & (forall g: Lane do g = f | !host_failed[g] end)
    & !host_no_row
    & !excludes(host_target, f)
    & lead_allowed(lead)
  ==>
  begin
    send_arm(true, lane_config(f), lead);
  end;
end;

-- host arms while it believes armed

ruleset lead: Lead do
  rule "host arms full width while armed"
    host_asked = NOTHING & !reply.busy & host_pending
    & lead_allowed(lead) & lead >= MIN_LEAD
  ==>
  begin
    send_arm(true, full_config(), lead);
  end;
end;

ruleset l: Lane; lead: Lead do
  rule "host arms a lane while armed"
    host_asked = NOTHING & !reply.busy & host_pending
    & lead_allowed(lead) & lead >= MIN_LEAD
  ==>
  begin
    send_arm(true, lane_config(l), lead);
  end;
end;

rule "host arms a bad config"
  host_asked = NOTHING & !reply.busy & host_pending
==>
var c: Config;
begin
  undefine c;
  send_arm(false, c, MIN_LEAD + CROSSING);
  undefine request.config;
  undefine host_config;
end;

-- host table access

rule "host table access"
  host_asked = NOTHING & !reply.busy
==>
begin
  request.busy := true;
  request.kind := TABLE;
  undefine request.config_ok;
  undefine request.config;
  undefine request.left;
  request.age := 0;
  host_asked := ASKED_TABLE;
end;

-- csr executes a request

rule "csr executes arm"
  request.busy & request.kind = ARM
==>
var outcome: Outcome;
begin
  if !request.config_ok then
    outcome := REFUSED_CONFIG;
  elsif armed then
    outcome := REFUSED_ARMED;
  elsif request.left < MIN_LEAD then
    outcome := REFUSED_LEAD;
  else
    outcome := ACCEPTED;
    armed := true;
    armed_config := request.config;
    armed_left := request.left;
    shadow_valid := false;
    undefine shadow_config;
    fetch_busy := true;
    fetch_config := request.config;
    fetch_left := FETCH_TICKS;
  end;

  reply.busy := true;
  reply.outcome := outcome;
  reply.age := 0;

  request.busy := false;
  undefine request.kind;
  undefine request.config_ok;
  undefine request.config;
  undefine request.left;
  undefine request.age;
end;

rule "csr executes table access"
  request.busy & request.kind = TABLE & !fetch_busy & !macro_register
==>
begin
  macro_register := true;

  reply.busy := true;
  reply.outcome := TABLE_DONE;
  reply.age := 0;

  request.busy := false;
  undefine request.kind;
  undefine request.age;
end;

-- host takes the reply

rule "host takes reply"
  reply.busy
==>
begin
  switch reply.outcome
  case TABLE_DONE:
    if host_asked != ASKED_TABLE then
      error "table reply with no table request";
    end;
  case ACCEPTED:
    if host_asked != ASKED_ARM then
      error "arm accepted with no arm request";
    end;
    if far_pending then
      error "far end told a second switch while one is pending";
    end;
    if host_left <= 0 then
      error "far end told at or after cycle S";
    end;
    far_pending := true;
    far_next := host_config;
    far_left := host_left;
    host_pending := true;
    host_target := host_config;
  else
    if host_asked != ASKED_ARM then
      error "arm refused with no arm request";
    end;
  end;

  host_asked := NOTHING;
  undefine host_config;
  undefine host_left;
  reply.busy := false;
  undefine reply.outcome;
  undefine reply.age;
end;

-- host services reg_irq

rule "host services irq"
  irq_failed | irq_refused | irq_done | irq_no_row
==>
begin
  if irq_done then
    if !host_pending then
      error "switch done with no accepted arm";
    end;
    if !armed then
      if active != host_target then
        error "host and block disagree on the active configuration";
      end;
      host_pending := false;
    end;
  end;

  if irq_refused then
    if !host_pending then
      error "late refusal with no accepted arm";
    end;
    error "switch dropped on cycle S after the far end was told";
  end;

  if irq_failed then
    for l: Lane do
      host_failed[l] := fail_seen[l];
    end;
  end;

  if irq_no_row then
    if seen_failures() < 2 then
      error "no_row with fewer than two failed lanes";
    end;
    host_no_row := true;
  end;

  irq_failed := false;
  irq_refused := false;
  irq_done := false;
  irq_no_row := false;
end;

-- one read slot

rule "tick"
  !(request.busy & request.age = CROSSING & request_executable())
  & !(reply.busy & reply.age = CROSSING)
==>
var next_slot: 0..PERIOD-1;
var next_phase: 0..PHASES-1;
begin
  -- fetch landing
  if landing_busy then
    if !armed then
      error "fetch landed with nothing armed";
    end;
    if landing_config != armed_config then
      error "fetch landed for another configuration";
    end;
    shadow_valid := true;
    shadow_config := landing_config;
    landing_busy := false;
    undefine landing_config;
  end;

  -- selects one tick ahead
  next_slot := (slot + 1) % PERIOD;
  next_phase := phase;
  if slot != 0 then
    next_phase := (phase + 1) % PHASES;
  end;
  if armed & armed_left = 1 & next_slot != 0 & next_phase = 0 then
    if !shadow_valid then
      error "selects for cycle S computed before the fetch landed";
    end;
    if shadow_config != armed_config then
      error "selects for cycle S computed from a stale row";
    end;
  end;

  -- switch or drop on cycle S
  if armed & armed_left = 0 then
    if slot != 0 & phase = 0 then
      active := armed_config;
      irq_done := true;
    else
      irq_refused := true;
    end;
    armed := false;
    undefine armed_config;
    undefine armed_left;
    shadow_valid := false;
    undefine shadow_config;
  end;

  -- far end switches on the same read
  if far_pending & far_left = 0 then
    far_config := far_next;
    far_pending := false;
    undefine far_next;
    undefine far_left;
  end;

  -- far-end striping
  if slot != 0 & far_config != active then
    error "far end and block stripe the read differently";
  end;

  -- table macros
  if fetch_busy then
    if !macro_register then
      if fetch_left = 1 then
        landing_busy := true;
        landing_config := fetch_config;
        fetch_busy := false;
        undefine fetch_config;
        undefine fetch_left;
      else
        fetch_left := fetch_left - 1;
      end;
    end;
  end;
  macro_register := false;

  -- countdowns to S and handshake ages
  if armed then
    armed_left := armed_left - 1;
  end;
  if far_pending then
    far_left := far_left - 1;
  end;
  if request.busy then
    if request.kind = ARM then
      request.left := request.left - 1;
    end;
    if request.age < CROSSING then
      request.age := request.age + 1;
    end;
  end;
  if host_asked = ASKED_ARM & !isundefined(host_left) then
    if host_left > LEFT_MIN then
      host_left := host_left - 1;
    end;
  end;
  if reply.busy then
    reply.age := reply.age + 1;
  end;

  slot := next_slot;
  phase := next_phase;
end;

-- ownership

invariant "far end holds only the armed switch"
  far_pending -> (armed & far_next = armed_config & far_left = armed_left);

invariant "shadow-valid only for the armed configuration"
  shadow_valid -> (armed & shadow_config = armed_config);

invariant "fetch only while armed"
  (fetch_busy | landing_busy) -> armed;

invariant "no_row only with two failed lanes"
  no_row -> seen_failures() >= 2;

invariant "host no_row only when the block has it"
  host_no_row -> no_row;

-- progress

liveness "register port goes idle"
  host_asked = NOTHING & !request.busy & !reply.busy;

liveness "a failed lane is switched out or reported as having no row"
  lane_failures() = 0
  | (lane_failures() = 1
     & exists l: Lane do failed[l] & excludes(active, l) end)
  | (lane_failures() >= 2 & host_no_row);

-- cases that must be reached

cover "arm refused for too little lead"
  reply.busy & reply.outcome = REFUSED_LEAD;

cover "arm refused while one is armed"
  reply.busy & reply.outcome = REFUSED_ARMED;

cover "arm refused for a bad config"
  reply.busy & reply.outcome = REFUSED_CONFIG;

cover "fetch waits for a register table access"
  fetch_busy & macro_register;

cover "switch done on cycle S"
  irq_done;

cover "arm accepted just after the switch it was meant to meet"
  reply.busy & reply.outcome = ACCEPTED & host_pending;

cover "second failure while a switch is armed"
  armed & seen_failures() = 2;

cover "no row reported to the host"
  host_no_row;

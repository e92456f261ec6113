const
  LANE_COUNT: 3;
  PERIOD: 4;
  CADENCE: 8;
  VALUE_MOD: 6;
  WORD_MOD: 4;
  DEPTH: 4;
  TIME_MOD: 8;
  DELAY_MIN: 3;
  -- at DEPTH + 1 a read and a write of one row meet in the same cycle
  DELAY_MAX: DEPTH + 1;
  FETCH_MAX: 2;
  LEAD_SPAN: 12;
  TAG_ADDRESSED: 0;
  SHARED_WRITE: 0;

  -- faults for make bad: 1 selects from the active map in cycle S - 1,
  -- 2 lead one cycle short of the fetch, 3 hold written in traffic,
  -- 4 delay past the buffer
  FAULT: 0;

  -- the fetch loads the shadow at the end of its last cycle, and the
  -- selects for S are computed in cycle S - 1
  MIN_LEAD: (FAULT = 2) ? FETCH_MAX : FETCH_MAX + 1;
  LEAD_TOP: FETCH_MAX + 1 + LEAD_SPAN;
  DELAY_TOP: (FAULT = 4) ? DELAY_MAX + 1 : DELAY_MAX;

type
  Lane: 0..LANE_COUNT-1;
  Slot: 0..LANE_COUNT-1;
  Count: 0..LANE_COUNT;
  Config: 0..LANE_COUNT;
  Value: 0..VALUE_MOD;
  Word: 0..WORD_MOD-1;
  Address: 0..DEPTH-1;
  Time: 0..TIME_MOD-1;
  Entry: record
    word: Word;
    made: Time;
  end;
  Delay: DELAY_MIN..DELAY_TOP;
  Left: 0..LEAD_TOP;

var
  -- sequencer
  reduced: boolean;
  beat: 0..CADENCE-1;
  slot: 0..PERIOD-1;
  index: Slot;
  delay: Delay;
  hold_written: boolean;

  -- select registers
  sel: record
    read: boolean;
    data: boolean;
    tag: Address;
    index: Slot;
    phase: Slot;
    count: Count;
    lane: array[Slot] of Lane;
  end;

  -- switchover
  active: Config;
  armed: boolean;
  armed_config: Config;
  armed_left: Left;
  fetch_busy: boolean;
  fetch_config: Config;
  fetch_left: 1..FETCH_MAX;
  shadow_valid: boolean;
  shadow_config: Config;

  -- far end
  far_config: Config;
  far_sent: 0..VALUE_MOD-1;
  far_pending: boolean;
  far_next: Config;
  far_left: Left;

  -- crossbar output register
  xout: record
    valid: boolean;
    tag: Address;
    phase: Slot;
    count: Count;
    value: array[Slot] of Value;
  end;

  -- gearbox
  acc: array[Slot] of Value;
  expect: 0..VALUE_MOD-1;
  made: Word;
  gear_out: record
    valid: boolean;
    word: Word;
    tag: Address;
  end;

  -- release buffer
  clock: Time;
  present: array[Address] of boolean;
  row: array[Address] of Entry;
  staging: record
    valid: boolean;
    address: Address;
    entry: Entry;
  end;
  released: Word;

-- tables

function width(c: Config): Count;
begin
  if c = 0 then
    return LANE_COUNT;
  end;
  return LANE_COUNT - 1;
end;

-- lane map row
function lane_of(c: Config; k: Slot): Lane;
begin
  if c = 0 | k >= width(c) | k < c - 1 then
    return k;
  end;
  return k + 1;
end;

-- phase program row
function program(c: Config; i: Slot): Slot;
begin
  return (i * width(c)) % LANE_COUNT;
end;

function in_use(j: Slot; p: Slot; n: Count): boolean;
begin
  return (j + LANE_COUNT - p) % LANE_COUNT < n;
end;

function reads_on(b: 0..CADENCE-1): boolean;
begin
  return !reduced | (b * 5) % CADENCE < 5;
end;

-- phase-0 read lead cycles from now
function phase_zero_after(lead: Left): boolean;
var b: 0..CADENCE-1;
var s: 0..PERIOD-1;
var i: Slot;
var hit: boolean;
begin
  b := beat;
  s := slot;
  i := index;
  hit := false;
  for m := 1 to lead do
    if reduced then
      b := (b + 1) % CADENCE;
    end;
    hit := false;
    if reads_on(b) then
      hit := s >= 2 & i = 0;
      if s >= 2 then
        i := (i + 1) % LANE_COUNT;
      end;
      s := (s + 1) % PERIOD;
    end;
  end;
  return hit;
end;

ruleset r: boolean; d: DELAY_MIN..DELAY_TOP do
  startstate
  begin
    reduced := r;
    beat := 0;
    slot := 0;
    index := 0;
    delay := d;
    hold_written := false;

    sel.read := false;
    undefine sel.data;
    undefine sel.index;
    undefine sel.phase;
    undefine sel.count;
    undefine sel.lane;

    active := 0;
    armed := false;
    undefine armed_config;
    undefine armed_left;
    fetch_busy := false;
    undefine fetch_config;
    undefine fetch_left;
    shadow_valid := false;
    shadow_config := 0;

    far_config := 0;
    far_sent := 0;
    far_pending := false;
    undefine far_next;
    undefine far_left;

    xout.valid := false;
    undefine xout.phase;
    undefine xout.count;
    undefine xout.value;

    undefine acc;
    expect := 0;
    made := 0;
    gear_out.valid := false;
    undefine gear_out.word;

    clock := 0;
    for a: Address do
      present[a] := false;
    end;
    undefine row;
    staging.valid := false;
    undefine staging.address;
    undefine staging.entry;
    released := 0;
  end;
end;

-- accepted arm, told to the far end as well; S is a phase-0 read or the
-- least lead

ruleset c: Config; lead: 0..LEAD_TOP; fetch: 1..FETCH_MAX do
  rule "arm"
    !armed & c != active & lead >= MIN_LEAD
    & (lead = MIN_LEAD | phase_zero_after(lead))
  ==>
  begin
    armed := true;
    armed_config := c;
    armed_left := lead;
    fetch_busy := true;
    fetch_config := c;
    fetch_left := fetch;
    shadow_valid := false;

    far_pending := true;
    far_next := c;
    far_left := lead;
  end;
end;

-- SCHED.hold written while words are in flight
ruleset d: DELAY_MIN..DELAY_MAX do
  rule "hold written in traffic"
    FAULT = 3 & !hold_written & d != delay
  ==>
  begin
    delay := d;
    hold_written := true;
  end;
end;

rule "cycle"
  true
==>
var read_address: Address;
var read_busy: boolean;
var write_address: Address;
var write_busy: boolean;
var address: Address;
var entry: Entry;
var p: Slot;
var n: Count;
var v: Value;
var lane_word: array[Lane] of Value;
var next_read: boolean;
var next_data: boolean;
var map_config: Config;
var program_config: Config;
var due: Time;
var found: boolean;
begin
  -- release read
  read_busy := false;
  due := (clock + TIME_MOD - delay) % TIME_MOD;
  read_address := due % DEPTH;
  found := present[read_address];

  -- tag-addressed variant: the sequencer reads the row whose word is due
  if TAG_ADDRESSED = 1 then
    found := false;
    for a: Address do
      if present[a] & !isundefined(row[a].made) then
        if row[a].made = due then
          read_address := a;
          found := true;
        end;
      end;
      if staging.valid & staging.address = a then
        if staging.entry.made = due then
          read_address := a;
          found := true;
        end;
      end;
    end;
  end;

  if found then
    read_busy := true;
    if staging.valid & staging.address = read_address then
      if TAG_ADDRESSED = 0 then
        error "read needs the staging bypass";
      end;
      entry := staging.entry;
      staging.valid := false;
      undefine staging.address;
      undefine staging.entry;
    else
      if isundefined(row[read_address].word) then
        error "read of a row that was never written";
      end;
      entry := row[read_address];
    end;
    if entry.word != released then
      error "word released out of order or lost";
    end;
    if (clock + TIME_MOD - entry.made) % TIME_MOD != delay then
      error "word released on the wrong cycle";
    end;
    released := (released + 1) % WORD_MOD;
    present[read_address] := false;
    undefine row[read_address];
  end;

  -- staged write
  write_busy := false;
  if staging.valid then
    if read_busy & staging.address % 2 = read_address % 2 then
      error "staged write meets a second read in its bank";
    end;
    row[staging.address] := staging.entry;
    write_busy := true;
    write_address := staging.address;
    staging.valid := false;
    undefine staging.address;
    undefine staging.entry;
  end;

  -- gearbox output write
  if gear_out.valid then
    entry.word := gear_out.word;
    entry.made := (clock + TIME_MOD - 1) % TIME_MOD;
    address := entry.made % DEPTH;
    if TAG_ADDRESSED = 1 then
      address := gear_out.tag;
    end;
    if present[address] then
      error "write over a word not yet released";
    end;
    present[address] := true;
    if SHARED_WRITE = 0 & write_busy & write_address % 2 = address % 2 then
      error "new write meets the staged write in its bank";
    end;

    -- with one write port for both banks a draining staged write also
    -- sends the new word to the staging register
    if (read_busy & read_address % 2 = address % 2)
       | (SHARED_WRITE = 1 & write_busy) then
      if staging.valid then
        error "staging register busy";
      end;
      staging.valid := true;
      staging.address := address;
      staging.entry := entry;
    else
      row[address] := entry;
    end;
    gear_out.valid := false;
    undefine gear_out.word;
    undefine gear_out.tag;
  end;

  -- gearbox
  if xout.valid then
    p := xout.phase;
    n := xout.count;
    if p = 0 then
      for j: Slot do
        if !isundefined(acc[j]) then
          error "gearbox holds a partial word at phase 0";
        end;
      end;
    end;
    if p + n >= LANE_COUNT then
      for j: Slot do
        if j >= p then
          v := xout.value[j];
        else
          if isundefined(acc[j]) then
            error "gearbox emits a word with an empty slot";
          end;
          v := acc[j];
        end;
        if v != (expect + j) % VALUE_MOD then
          error "output slot carries the wrong lane word";
        end;
      end;
      expect := (expect + LANE_COUNT) % VALUE_MOD;
      gear_out.valid := true;
      gear_out.word := made;
      if TAG_ADDRESSED = 1 then
        gear_out.tag := xout.tag;
      end;
      made := (made + 1) % WORD_MOD;
      undefine acc;
      for j: Slot do
        if j < p & j + LANE_COUNT - p < n then
          acc[j] := xout.value[j];
        end;
      end;
    else
      for j: Slot do
        if j >= p & j < p + n then
          if !isundefined(acc[j]) then
            error "accumulator slot written twice";
          end;
          acc[j] := xout.value[j];
        end;
      end;
    end;
  end;

  -- switch or drop on cycle S
  if armed & armed_left = 0 then
    if sel.read & sel.data & sel.index = 0 then
      active := armed_config;
    end;
    armed := false;
    undefine armed_config;
    undefine armed_left;
    shadow_valid := false;
  end;

  -- far end switches on the same read
  if far_pending & far_left = 0 then
    if sel.read & sel.data & sel.index = 0 then
      far_config := far_next;
    end;
    far_pending := false;
    undefine far_next;
    undefine far_left;
  end;

  -- crossbar
  xout.valid := false;
  undefine xout.tag;
  undefine xout.phase;
  undefine xout.count;
  undefine xout.value;
  if sel.read & sel.data then
    for l: Lane do
      lane_word[l] := VALUE_MOD;
    end;
    for k: Slot do
      if k < width(far_config) then
        lane_word[lane_of(far_config, k)] := (far_sent + k) % VALUE_MOD;
      end;
    end;
    far_sent := (far_sent + width(far_config)) % VALUE_MOD;

    xout.valid := true;
    if TAG_ADDRESSED = 1 then
      xout.tag := sel.tag;
    end;
    xout.phase := sel.phase;
    xout.count := sel.count;
    for j: Slot do
      if in_use(j, sel.phase, sel.count) then
        xout.value[j] := lane_word[sel.lane[j]];
      end;
    end;
  end;

  -- selects one cycle ahead
  if reduced then
    beat := (beat + 1) % CADENCE;
  end;
  next_read := reads_on(beat);
  undefine sel;
  sel.read := next_read;
  if next_read then
    next_data := slot >= 2;
    sel.data := next_data;
    if next_data then
      map_config := active;
      program_config := active;
      if armed & armed_left = 1 & index = 0 then
        if FAULT != 2 & !shadow_valid then
          error "selects for cycle S computed before the fetch landed";
        end;
        program_config := shadow_config;
        if FAULT != 1 then
          map_config := shadow_config;
        end;
      end;
      p := program(program_config, index);
      n := width(program_config);
      if TAG_ADDRESSED = 1 then
        sel.tag := slot % DEPTH;
      end;
      sel.index := index;
      sel.phase := p;
      sel.count := n;
      for j: Slot do
        if in_use(j, p, n) then
          sel.lane[j] := lane_of(map_config, (j + LANE_COUNT - p) % LANE_COUNT);
        end;
      end;
      index := (index + 1) % LANE_COUNT;
    end;
    slot := (slot + 1) % PERIOD;
  end;

  -- table fetch
  if fetch_busy then
    if fetch_left = 1 then
      shadow_valid := true;
      shadow_config := fetch_config;
      fetch_busy := false;
      undefine fetch_config;
      undefine fetch_left;
    else
      fetch_left := fetch_left - 1;
    end;
  end;

  -- countdowns to S
  if armed then
    armed_left := armed_left - 1;
  end;
  if far_pending then
    far_left := far_left - 1;
  end;

  clock := (clock + 1) % TIME_MOD;
end;

-- ownership

invariant "far end and block hold the same switch"
  far_pending = armed
  & (armed -> (far_next = armed_config & far_left = armed_left));

invariant "staging holds a word of the previous cycle"
  staging.valid
  -> (present[staging.address]
      & (TAG_ADDRESSED = 1
         | staging.address = (clock + TIME_MOD - 2) % DEPTH));

invariant "far end and block stripe alike outside a switch"
  !armed -> far_config = active;

-- progress

liveness "words keep leaving"
  released = 0;

liveness "words keep leaving, half a count later"
  released = WORD_MOD / 2;

liveness "a switch completes"
  !armed;

-- cases that must be reached

cover "write staged behind a read"
  staging.valid;

cover "switch lands at reduced rate"
  reduced & armed & armed_left = 0 & sel.read & sel.data & sel.index = 0;

cover "switch dropped off a phase-0 read"
  armed & armed_left = 0 & !(sel.read & sel.data & sel.index = 0);

cover "degraded gearbox splits a read across two words"
  xout.valid & xout.phase + xout.count > LANE_COUNT;

cover "release reads the address written in the same cycle"
  delay = DEPTH + 1 & gear_out.valid
  & present[(clock + TIME_MOD - delay) % DEPTH];

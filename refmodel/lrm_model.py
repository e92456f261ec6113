import random
from dataclasses import dataclass, field

NUM_LANES = 16
SLOTS = 16
PHASES = 16
WORD_MASK = 0xFFFFFFFF

PERIOD = 64
MARKER_SLOTS = 2
DATA_SLOTS = PERIOD - MARKER_SLOTS
TAG_MASK = 0xFFF
PERIOD_COUNT_MASK = 0xFFF
ALIGN_MARKER = 0x4B65D
ALIGN_MARKER_MASK = 0xFFFFF

PRESENT_LIMIT = 28
LOSS_LIMIT = 3
COUNT_MAX = 255
HOLD_MAX = 500

FULL = 0
REDUCED = 1
LINK_PERIOD_NS = (1.0, 1.6)
REDUCED_STEPS = (0, 2, 4, 5, 7)

# core cycles from sched_sync to read 0, before the programmed deskew (full, reduced)
READ_START = (8, 11)

# the cycle of a read is its read cycle R, a value of the cycle count, which is 0 in the cycle
# after sched_sync. the select stage, which the S of a switch names, is R + 3, and the word
# is complete in the gearbox in t = R + 5. a word leaves at t + 1 + hold.
SELECT_DELAY = 3
GEARBOX_DELAY = 2
RELEASE_DELAY = 1

LINK_PIPELINE = 4
POINTER_CROSSING = 3


# crc-32 as zlib computes it

def _crc_table():
    table = []
    for byte in range(256):
        value = byte
        for _ in range(8):
            value = (value >> 1) ^ 0xEDB88320 if value & 1 else value >> 1
        table.append(value)
    return table


CRC_TABLE = _crc_table()


class Crc32:
    def __init__(self):
        self.state = 0xFFFFFFFF

    def update(self, word):
        state = self.state
        for _ in range(4):
            state = CRC_TABLE[(state ^ word) & 0xFF] ^ (state >> 8)
            word >>= 8
        self.state = state

    def value(self):
        return self.state ^ 0xFFFFFFFF


def crc32_words(words):
    crc = Crc32()
    for word in words:
        crc.update(word)
    return crc.value()


# x^58 + x^39 + 1 scrambler

class Scrambler:
    # history bit b holds the line bit sent 64 - b bits before the current word, so the
    # taps 39 and 58 of word bit j sit at history bits j + 25 and j + 6. no tap reaches
    # into the current word, which lets a whole word be done at once.
    def __init__(self, history=(1 << 64) - 1):
        self.history = history

    def _feedback(self):
        return ((self.history >> 25) ^ (self.history >> 6)) & WORD_MASK

    def _shift_in(self, line_word):
        self.history = (self.history >> 32) | (line_word << 32)

    def scramble(self, word):
        line_word = word ^ self._feedback()
        self._shift_in(line_word)
        return line_word

    def descramble(self, line_word):
        word = line_word ^ self._feedback()
        self._shift_in(line_word)
        return word


# framing

def marker_word(period):
    return ((period & PERIOD_COUNT_MASK) << 20) | ALIGN_MARKER


def find_marker(window):
    for offset in range(32):
        if (window >> offset) & ALIGN_MARKER_MASK == ALIGN_MARKER:
            return offset
    return None


class FarEndLane:
    def __init__(self, first_period):
        self.first_period = first_period
        self.scrambler = Scrambler()
        self.crc = Crc32()
        self.closed_crc = 0

    def send(self, position, payload):
        slot = position % PERIOD
        if slot == 0:
            self.closed_crc = self.crc.value()
            self.crc = Crc32()
            return marker_word(self.first_period + position // PERIOD)
        if slot == 1:
            return self.closed_crc
        self.crc.update(payload)
        return self.scrambler.scramble(payload)


# channel

@dataclass
class LaneChannel:
    bit_offset: int = 0
    skew: int = 0
    gaps: tuple = ()

    @property
    def delay(self):
        return self.skew + len(self.gaps)


def phy_words(framed, channel, rng):
    offset = channel.bit_offset
    padded = [rng.getrandbits(32) for _ in range(channel.skew + 1)]
    padded += list(framed)
    padded.append(rng.getrandbits(32))
    words = []
    for index in range(len(framed) + channel.skew + 1):
        current = padded[index + 1]
        if offset:
            current = ((current << offset) | (padded[index] >> (32 - offset))) & WORD_MASK
        words.append(current)
    return words


# lane receive path

SEARCH = "search"
VERIFY = "verify"
LOCKED = "locked"


@dataclass
class Entry:
    tag: int
    word: int
    marker: bool
    crc_bad: bool


@dataclass
class LaneResult:
    entries: dict = field(default_factory=dict)
    states: list = field(default_factory=list)
    crc_errors: list = field(default_factory=list)
    losses: list = field(default_factory=list)
    crc_count: int = 0
    loss_count: int = 0
    locked: bool = False
    failed: bool = False


class LaneReceiver:
    def __init__(self, lock_count=2, fail_limit=4):
        self.lock_target = max(lock_count, 2)
        self.fail_limit = max(fail_limit, 1)

    def run(self, words):
        result = LaneResult()
        state = SEARCH
        offset = 0
        position = 0
        good_markers = 0
        misses = 0
        previous = 0
        descrambler = Scrambler(0)
        crc = Crc32()
        judge = False
        tag = 0
        writing = False

        for index, word in enumerate(words):
            window = (word << 32) | previous
            previous = word
            before = state
            hit = False

            # marker search and check
            if state == SEARCH:
                found = find_marker(window)
                if found is not None:
                    state = VERIFY
                    offset = found
                    position = 0
                    good_markers = 1
                    hit = True
            else:
                position = (position + 1) % PERIOD
                if position == 0:
                    hit = (window >> offset) & ALIGN_MARKER_MASK == ALIGN_MARKER
                    if state == VERIFY:
                        if hit:
                            good_markers += 1
                            if good_markers >= self.lock_target:
                                state = LOCKED
                                misses = 0
                        else:
                            state = SEARCH
                    elif hit:
                        misses = 0
                    else:
                        misses += 1
                        result.losses.append(index)
                        result.loss_count = min(result.loss_count + 1, COUNT_MAX)
                        if misses == LOSS_LIMIT:
                            state = SEARCH
            if state != before:
                result.states.append((index, state, offset))

            aligned = (window >> offset) & WORD_MASK
            if state == SEARCH:
                writing = False
                descrambler.descramble(aligned)
                continue

            # descramble, check and tag
            crc_bad = False
            if position == 0:
                judge = before == LOCKED and state == LOCKED
                tag = ((aligned >> 20) & 0x3F) << 6 if hit else (tag + 1) & TAG_MASK
                if hit and before == LOCKED:
                    writing = True
                data = aligned
            elif position == 1:
                tag = (tag + 1) & TAG_MASK
                crc_bad = judge and crc.value() != aligned
                if crc_bad:
                    result.crc_errors.append(index)
                    result.crc_count = min(result.crc_count + 1, COUNT_MAX)
                crc = Crc32()
                data = aligned
            else:
                tag = (tag + 1) & TAG_MASK
                data = descrambler.descramble(aligned)
                crc.update(data)

            if writing:
                result.entries[index] = Entry(tag, data, position < MARKER_SLOTS, crc_bad)

        result.locked = state == LOCKED
        result.failed = max(result.crc_count, result.loss_count) >= self.fail_limit
        return result


# sequencer

def cadence(read, rate):
    if rate == FULL:
        return read
    return (read // 5) * 8 + REDUCED_STEPS[read % 5]


def read_cycle(read, rate, deskew):
    return READ_START[rate] - 1 + deskew + cadence(read, rate)


def is_data_read(read):
    return read % PERIOD >= MARKER_SLOTS


def data_index(read):
    return (read // PERIOD) * DATA_SLOTS + read % PERIOD - MARKER_SLOTS


def switch_cycle(read, rate, deskew):
    return read_cycle(read, rate, deskew) + SELECT_DELAY


def first_switch_read(earliest):
    read = earliest
    while not (is_data_read(read) and data_index(read) % PHASES == 0):
        read += 1
    return read


# tables

def lanes_in_use(config):
    return NUM_LANES if config == 0 else NUM_LANES - 1


def lane_map(config):
    return [lane for lane in range(NUM_LANES) if lane != config - 1]


def phase_program(config):
    lanes = lanes_in_use(config)
    return [(c * lanes) % SLOTS for c in range(PHASES)]


def table_row(entries):
    return sum(entry << (4 * index) for index, entry in enumerate(entries))


def row_address(bank, rate, config):
    return (bank << 6) | (rate << 5) | config


def table_rows(configs, rate, bank=0):
    rows = []
    for config in configs:
        address = row_address(bank, rate, config)
        rows.append((0, address, table_row(lane_map(config))))
        rows.append((1, address, table_row(phase_program(config))))
    return rows


# crossbar, gearbox and release

@dataclass
class Switch:
    read: int
    config: int
    bank: int = 0


def config_at(read, switch):
    if switch is not None and read >= switch.read:
        return switch.config
    return 0


def crossbar(lane_words, lanes, phase):
    selected = []
    for slot in range(SLOTS):
        logical = (slot - phase) % SLOTS
        lane = lanes[logical] if logical < len(lanes) else 0
        selected.append(lane_words[lane])
    return selected


class Gearbox:
    def __init__(self):
        self.held = [None] * SLOTS

    def read(self, xbar, phase, lanes):
        if phase + lanes < SLOTS:
            for slot in range(phase, SLOTS):
                self.held[slot] = xbar[slot]
            return None
        word = [xbar[slot] if slot >= phase else self.held[slot] for slot in range(SLOTS)]
        self.held = [xbar[slot] if slot < phase and slot - phase + SLOTS < lanes else None
                     for slot in range(SLOTS)]
        return word


@dataclass
class OutputWord:
    slots: list
    checked: int
    cycle: int

    def value(self):
        return sum(word << (32 * slot) for slot, word in enumerate(self.slots))


def core_run(lane_data, reads, rate, deskew, switch=None, dropped=None):
    gearbox = Gearbox()
    words = []
    if dropped is None:
        dropped = []
    for read in range(reads):
        if not is_data_read(read):
            continue
        config = config_at(read, switch)
        lanes = lane_map(config)
        phase = phase_program(config)[data_index(read) % PHASES]
        lane_words = [lane_data(lane, read) for lane in range(NUM_LANES)]
        emitted = gearbox.read(crossbar(lane_words, lanes, phase), phase, len(lanes))
        if emitted is None:
            continue

        # a word with an invalid slot is not released, and one whose lane may be invalid is
        # expected with that slot unchecked
        cycle = read_cycle(read, rate, deskew) + SELECT_DELAY + GEARBOX_DELAY
        if any(ok is False for _, ok in emitted):
            dropped.append(cycle)
            continue
        slots = [word if ok else 0 for word, ok in emitted]
        checked = sum(1 << slot for slot, (_, ok) in enumerate(emitted) if ok)
        words.append(OutputWord(slots, checked, cycle))
    return words


def release(words, hold):
    if hold == 1 or hold > HOLD_MAX:
        raise ValueError(f"hold {hold} is a schedule error, the buffer serves 0 and 2 to {HOLD_MAX}")
    delay = RELEASE_DELAY + hold
    buffer = {}
    released = []
    for word in words:
        address = word.cycle % 512
        if address in buffer and buffer[address].cycle + delay >= word.cycle:
            raise ValueError(f"release buffer address {address} written twice before release")
        buffer[address] = word
        released.append((word.cycle + delay, word.cycle & 0xFFFF, word))
    return released


# link

@dataclass
class Garbage:
    lane: int
    start: int

    def apply(self, lane, read, word, rng):
        if lane == self.lane and read >= self.start:
            return rng.getrandbits(32)
        return word


@dataclass
class MarkerLoss:
    lane: int
    start: int

    def apply(self, lane, read, word, rng):
        if lane == self.lane and read >= self.start and read % PERIOD == 0:
            return rng.getrandbits(32)
        return word


@dataclass
class Corruption:
    lane: int
    reads: tuple

    def apply(self, lane, read, word, rng):
        if lane == self.lane and read in self.reads:
            return word ^ (rng.getrandbits(32) | 1)
        return word


@dataclass
class FakeMarker:
    lane: int
    read: int
    bit: int

    def apply(self, lane, read, word, rng):
        if lane == self.lane and read == self.read:
            mask = ALIGN_MARKER_MASK << self.bit
            return (word & ~mask & WORD_MASK) | (ALIGN_MARKER << self.bit)
        return word


TAIL_SLOTS = 4


@dataclass
class LinkSetup:
    rate: int = FULL
    deskew: int = 0
    hold: int = 0
    lock_count: int = 2
    fail_limit: int = 4
    channels: list = field(default_factory=lambda: [LaneChannel() for _ in range(NUM_LANES)])
    periods: int = 8
    lead_periods: int = 5
    start_slot: int = 40
    sync_period: int = 0
    idle_lines: int = 16
    switch: Switch = None
    faults: list = field(default_factory=list)
    seed: int = 1


@dataclass
class LinkRun:
    setup: LinkSetup
    sync_line: int
    lines: list
    valid: list
    line_of: list
    lanes: list
    stream: list
    words: list
    dropped: list = field(default_factory=list)

    @property
    def reads(self):
        return self.setup.periods * PERIOD

    def word_index(self, lane, read):
        setup = self.setup
        framed = setup.lead_periods * PERIOD + read - setup.start_slot
        return framed + setup.channels[lane].skew + 1

    # valid is None where the receiver's handling of missing markers decides it
    def lane_data(self, lane, read):
        index = self.word_index(lane, read)
        result = self.lanes[lane]
        entry = result.entries.get(index)
        word = 0 if entry is None else entry.word
        if result.losses and index >= result.losses[0]:
            return word, None
        if entry is None:
            return word, False
        return word, not entry.marker and entry.tag == read & TAG_MASK


def stripe(stream, reads, switch):
    payload = [dict() for _ in range(NUM_LANES)]
    position = 0
    for read in range(reads):
        if not is_data_read(read):
            continue
        lanes = lane_map(config_at(read, switch))
        for logical, lane in enumerate(lanes):
            payload[lane][read] = stream[position + logical]
        position += len(lanes)
    return payload


def stream_words(count, rng):
    return [(rng.getrandbits(12) << 20) | (index & 0xFFFFF) for index in range(count)]


def simulate(setup):
    rng = random.Random(setup.seed)
    reads = setup.periods * PERIOD
    sync_position = setup.lead_periods * PERIOD
    end_position = sync_position + reads + TAIL_SLOTS
    first_period = (setup.sync_period - setup.lead_periods) & PERIOD_COUNT_MASK

    # far end
    stream = stream_words(NUM_LANES * reads, rng)
    payload = stripe(stream, reads, setup.switch)
    framed = []
    for lane in range(NUM_LANES):
        far_end = FarEndLane(first_period)
        words = []
        for position in range(setup.start_slot, end_position):
            read = position - sync_position
            data = None
            if position % PERIOD >= MARKER_SLOTS:
                data = payload[lane].get(read)
                if data is None:
                    data = rng.getrandbits(32)
            word = far_end.send(position, data)
            for fault in setup.faults:
                word = fault.apply(lane, read, word, rng)
            words.append(word)
        framed.append(words)

    # channel and pins
    columns = []
    line_of = []
    for lane, channel in enumerate(setup.channels):
        column = [(False, rng.getrandbits(32)) for _ in range(setup.idle_lines)]
        lines = []
        for index, word in enumerate(phy_words(framed[lane], channel, rng)):
            if index in channel.gaps:
                column.append((False, rng.getrandbits(32)))
            lines.append(len(column))
            column.append((True, word))
        columns.append(column)
        line_of.append(lines)
    line_count = max(len(column) for column in columns)
    lines = []
    valid = []
    for line in range(line_count):
        words = []
        flags = 0
        for lane, column in enumerate(columns):
            ok, word = column[line] if line < len(column) else (False, rng.getrandbits(32))
            words.append(word)
            flags |= int(ok) << lane
        lines.append(words)
        valid.append(flags)

    # receivers
    receiver = LaneReceiver(setup.lock_count, setup.fail_limit)
    results = []
    for lane, column in enumerate(columns):
        results.append(receiver.run([word for ok, word in column if ok]))

    sync_line = setup.idle_lines + sync_position - setup.start_slot
    run = LinkRun(setup, sync_line, lines, valid, line_of, results, stream, [])
    run.words = core_run(run.lane_data, reads, setup.rate, setup.deskew, setup.switch, run.dropped)
    return run


def required_deskew(channels, rate):
    longest = max(channel.delay for channel in channels)
    tenths = round(longest * LINK_PERIOD_NS[rate] * 10)
    return (tenths + 9) // 10


def schedule_margins(run):
    # read cycle against the link pipeline and pointer crossing of the latency budget
    setup = run.setup
    link = LINK_PERIOD_NS[setup.rate]
    sync_ns = run.sync_line * link
    margins = []
    for lane, result in enumerate(run.lanes):
        lowest = None
        highest = None
        for read in range(run.reads):
            if not is_data_read(read):
                continue
            index = run.word_index(lane, read)
            if result.losses and index >= result.losses[0]:
                break
            pin_line = run.line_of[lane][index - 1]
            visible_ns = (pin_line + LINK_PIPELINE) * link + POINTER_CROSSING
            read_ns = sync_ns + READ_START[setup.rate] + setup.deskew + cadence(read, setup.rate)
            margin = read_ns - visible_ns
            lowest = margin if lowest is None else min(lowest, margin)
            highest = margin if highest is None else max(highest, margin)
        margins.append((lowest, highest))
    return margins


def lane_status(run):
    setup = run.setup
    limit = max(setup.fail_limit, 1)
    status = []
    for result in run.lanes:
        value = result.crc_count | (result.loss_count << 8)
        value |= (int(result.locked) << 24) | (int(result.failed) << 25)
        mask = 0x03FFFFFF
        if result.losses:
            mask &= ~0x00FF00FF
            if result.loss_count < limit:
                mask &= ~(1 << 25)
        status.append((value & mask, mask))
    return status

import random
import sys
import zlib
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "refmodel"))

import lrm_model as model
import make_cases
from lrm_model import FULL, REDUCED, PERIOD, NUM_LANES


def random_words(rng, count):
    return [rng.getrandbits(32) for _ in range(count)]


def frame(first_period, periods, payload_words, start=0):
    far_end = model.FarEndLane(first_period)
    words = []
    for position in range(start, start + periods * PERIOD):
        data = payload_words.get(position) if position % PERIOD >= 2 else None
        words.append(far_end.send(position, data))
    return words


def lane_payload(rng, periods, start=0):
    return {position: rng.getrandbits(32) for position in range(start, start + periods * PERIOD)
            if position % PERIOD >= 2}


# crc

@pytest.mark.parametrize("count", [0, 1, 2, 62, 200])
def test_crc_matches_zlib(count):
    words = random_words(random.Random(count), count)
    data = b"".join(word.to_bytes(4, "little") for word in words)
    assert model.crc32_words(words) == zlib.crc32(data)


def test_crc_of_a_known_string():
    assert model.crc32_words([int.from_bytes(b"1234", "little")]) == zlib.crc32(b"1234")


# scrambler

def bit_serial_scramble(words):
    history = [1] * 58
    line = []
    for word in words:
        out = 0
        for bit in range(32):
            value = ((word >> bit) & 1) ^ history[-39] ^ history[-58]
            history.append(value)
            out |= value << bit
        history = history[-58:]
        line.append(out)
    return line


def test_scrambler_matches_the_polynomial_bit_by_bit():
    words = random_words(random.Random(5), 40)
    scrambler = model.Scrambler()
    assert [scrambler.scramble(word) for word in words] == bit_serial_scramble(words)


def test_scrambler_round_trip():
    words = random_words(random.Random(6), 100)
    scrambler = model.Scrambler()
    descrambler = model.Scrambler()
    line = [scrambler.scramble(word) for word in words]
    assert [descrambler.descramble(word) for word in line] == words


def test_descrambler_resynchronizes_after_58_bits():
    words = random_words(random.Random(7), 20)
    scrambler = model.Scrambler()
    line = [scrambler.scramble(word) for word in words]
    descrambler = model.Scrambler(0x123456789ABCDEF0)
    received = [descrambler.descramble(word) for word in line]
    assert received[0] != words[0]
    assert received[2:] == words[2:]


def test_markers_stay_out_of_the_scrambler_history():
    rng = random.Random(8)
    payload = lane_payload(rng, 3)
    line = frame(10, 3, payload)
    descrambler = model.Scrambler()
    for position, word in enumerate(line):
        if position % PERIOD == 0:
            assert word == model.marker_word(10 + position // PERIOD)
        elif position % PERIOD >= 2:
            assert descrambler.descramble(word) == payload[position]


def test_m1_carries_the_crc_of_the_previous_period():
    rng = random.Random(9)
    payload = lane_payload(rng, 3)
    line = frame(0, 3, payload)
    for period in (1, 2):
        data = [payload[period * PERIOD - PERIOD + slot] for slot in range(2, PERIOD)]
        assert line[period * PERIOD + 1] == model.crc32_words(data)


# alignment

def test_lowest_offset_wins():
    window = (model.ALIGN_MARKER << 27) | (model.ALIGN_MARKER << 3)
    assert model.find_marker(window) == 3
    assert model.find_marker(model.ALIGN_MARKER << 27) == 27
    assert model.find_marker(0) is None


@pytest.mark.parametrize("offset", range(32))
def test_marker_search_at_every_offset(offset):
    rng = random.Random(100 + offset)
    start = 37
    periods = 5
    payload = lane_payload(rng, periods, start)
    framed = frame(0xFFE, periods, payload, start)
    channel = model.LaneChannel(offset, rng.randrange(4))
    result = model.LaneReceiver(2, 4).run(model.phy_words(framed, channel, rng))

    assert [state for _, state, _ in result.states] == [model.VERIFY, model.LOCKED]
    assert all(locked_offset == offset for _, _, locked_offset in result.states)
    assert result.locked and not result.crc_errors and not result.losses
    assert result.entries
    for index, entry in result.entries.items():
        position = index - channel.skew - 1 + start
        period = (0xFFE + position // PERIOD) & 0x3F
        assert entry.tag == (period << 6) | position % PERIOD
        assert entry.marker == (position % PERIOD < 2)
        if not entry.marker:
            assert entry.word == payload[position]


@pytest.mark.parametrize("lock_count, periods_to_lock", [(0, 1), (1, 1), (2, 1), (3, 2), (5, 4)])
def test_lock_count(lock_count, periods_to_lock):
    rng = random.Random(lock_count)
    framed = frame(3, 8, lane_payload(rng, 8))
    result = model.LaneReceiver(lock_count, 4).run(model.phy_words(framed, model.LaneChannel(9, 0), rng))
    (search_hit, _, _), (lock, state, _) = result.states
    assert state == model.LOCKED
    assert lock - search_hit == periods_to_lock * PERIOD
    assert min(result.entries) == lock + PERIOD


def test_false_marker_is_dropped_after_one_period():
    rng = random.Random(11)
    framed = frame(0, 6, lane_payload(rng, 6, 20), 20)
    framed[10] = (framed[10] & ~(model.ALIGN_MARKER_MASK << 4)) | (model.ALIGN_MARKER << 4)
    result = model.LaneReceiver(2, 4).run(model.phy_words(framed, model.LaneChannel(0, 0), rng))
    states = [state for _, state, _ in result.states]
    assert states == [model.VERIFY, model.SEARCH, model.VERIFY, model.LOCKED]
    assert result.states[0][2] == 4
    assert result.loss_count == 0


def test_three_missing_markers_lose_lock():
    rng = random.Random(12)
    framed = frame(0, 10, lane_payload(rng, 10))
    for period in range(4, 10):
        framed[period * PERIOD] ^= 1 << 7
    result = model.LaneReceiver(2, 3).run(model.phy_words(framed, model.LaneChannel(3, 0), rng))
    assert result.loss_count == 3
    assert result.failed and not result.locked
    assert result.states[-1][1] == model.SEARCH


def test_crc_error_is_counted_once_per_bad_period():
    rng = random.Random(13)
    framed = frame(0, 8, lane_payload(rng, 8))
    framed[4 * PERIOD + 20] ^= 0x100
    framed[5 * PERIOD + 30] ^= 0x1
    framed[5 * PERIOD + 31] ^= 0x1
    result = model.LaneReceiver(2, 4).run(model.phy_words(framed, model.LaneChannel(17, 1), rng))
    assert result.crc_count == 2
    assert not result.failed


# striping, crossbar and gearbox

def stripe_round_trip(rate, config, periods=3):
    rng = random.Random(rate * 100 + config)
    reads = periods * PERIOD
    stream = model.stream_words(NUM_LANES * reads, rng)
    switch = model.Switch(2, config) if config else None
    payload = model.stripe(stream, reads, switch)

    def lane_data(lane, read):
        if read in payload[lane]:
            return payload[lane][read], True
        return 0, False

    return stream, model.core_run(lane_data, reads, rate, 0, switch)


@pytest.mark.parametrize("rate", [FULL, REDUCED])
@pytest.mark.parametrize("config", [0, 1, 9, 16])
def test_striping_and_gearbox_round_trip(rate, config):
    stream, words = stripe_round_trip(rate, config)
    lanes = model.lanes_in_use(config)
    data_reads = 3 * model.DATA_SLOTS
    assert len(words) == data_reads * lanes // 16
    assert all(word.checked == 0xFFFF for word in words)
    assert [slot for word in words for slot in word.slots] == stream[:16 * len(words)]
    cycles = [word.cycle for word in words]
    assert cycles == sorted(set(cycles))


def test_fifteen_lanes_give_fifteen_words_per_sixteen_reads():
    _, words = stripe_round_trip(FULL, 4, periods=4)
    cycles = [word.cycle - model.SELECT_DELAY - model.GEARBOX_DELAY for word in words]
    read_cycles = [model.read_cycle(read, FULL, 0) for read in range(4 * PERIOD)
                   if model.is_data_read(read)]
    for first in range(0, len(read_cycles) - 16, 16):
        window = read_cycles[first:first + 16]
        assert sum(1 for cycle in cycles if window[0] <= cycle <= window[-1]) == 15


def test_reduced_cadence():
    steps = [model.cadence(read, REDUCED) for read in range(40)]
    assert steps[:5] == [0, 2, 4, 5, 7]
    for block in range(8):
        assert steps[5 * block + 5 - 1] - steps[5 * block] < 8
        assert [step % 8 for step in steps[5 * block:5 * block + 5]] == [0, 2, 4, 5, 7]


def test_switch_cycle_is_the_select_stage_of_the_read():
    first = model.first_switch_read(0)
    assert first == 2
    assert model.switch_cycle(first, FULL, 0) == 12
    for read in (2, 66, 200):
        assert model.switch_cycle(read, FULL, 0) == 10 + read
        assert model.switch_cycle(read, REDUCED, 3) == 11 + 2 + 3 + model.cadence(read, REDUCED)
        assert model.switch_cycle(read, FULL, 0) == model.read_cycle(read, FULL, 0) + 3


# counted from the pin cycle of sched_sync, in which the tag-0 word is at the pins
@pytest.mark.parametrize("rate, cycles", [(FULL, 14), (REDUCED, 17)])
def test_release_at_hold_zero_after_sched_sync(rate, cycles):
    _, words = stripe_round_trip(rate, 0)
    reads = [read for read in range(3 * PERIOD) if model.is_data_read(read)]
    for read, (cycle, _, _) in zip(reads, model.release(words, 0)):
        assert cycle + 1 - model.cadence(read, rate) == cycles


def test_switch_read_has_phase_index_zero():
    read = model.first_switch_read(6 * PERIOD + 20)
    assert model.is_data_read(read)
    assert model.data_index(read) % model.PHASES == 0
    assert read >= 6 * PERIOD + 20


def test_table_rows():
    rows = dict(((table, address), data) for table, address, data in model.table_rows([0, 5], REDUCED))
    assert rows[(0, 0x20)] == 0xFEDCBA9876543210
    assert rows[(1, 0x20)] == 0
    assert rows[(0, 0x25)] == 0x0FEDCBA987653210
    assert rows[(1, 0x25)] == 0x123456789ABCDEF0


def test_release_keeps_tag_order():
    _, words = stripe_round_trip(REDUCED, 3)
    released = model.release(words, 77)
    assert [cycle for cycle, _, _ in released] == sorted(cycle for cycle, _, _ in released)
    assert all(cycle - slot == 78 for cycle, slot, _ in released if cycle < 0x10000)


@pytest.mark.parametrize("hold, delay", [(0, 1), (2, 3), (3, 4), (500, 501)])
def test_release_delay_is_one_plus_hold(hold, delay):
    _, words = stripe_round_trip(FULL, 0, periods=1)
    assert all(cycle - word.cycle == delay for cycle, _, word in model.release(words, hold))


@pytest.mark.parametrize("hold", [1, model.HOLD_MAX + 1, 511])
def test_hold_one_and_over_the_limit_are_schedule_errors(hold):
    _, words = stripe_round_trip(FULL, 0, periods=1)
    with pytest.raises(ValueError):
        model.release(words, hold)


# valid gating

def gated_run(bad_read, valid):
    rng = random.Random(21)
    reads = 2 * PERIOD
    stream = model.stream_words(NUM_LANES * reads, rng)
    payload = model.stripe(stream, reads, None)

    def lane_data(lane, read):
        if lane == 5 and read == bad_read:
            return payload[lane][read], valid
        return payload[lane][read], True

    dropped = []
    words = model.core_run(lane_data, reads, FULL, 0, None, dropped)
    return words, dropped


def test_word_with_an_invalid_slot_leaves_a_gap():
    words, dropped = gated_run(20, False)
    assert len(words) == 2 * model.DATA_SLOTS - 1
    assert dropped == [model.read_cycle(20, FULL, 0) + 5]
    assert dropped[0] not in [word.cycle for word in words]
    assert all(word.checked == 0xFFFF for word in words)


def test_word_with_an_uncertain_slot_is_expected_unchecked():
    words, dropped = gated_run(20, None)
    assert not dropped
    assert len(words) == 2 * model.DATA_SLOTS
    partial = [word for word in words if word.checked != 0xFFFF]
    assert len(partial) == 1 and partial[0].checked == 0xFFFF & ~(1 << 5)
    assert partial[0].cycle == model.read_cycle(20, FULL, 0) + 5


# whole link

@pytest.mark.parametrize("rate", [FULL, REDUCED])
@pytest.mark.parametrize("config", [0, 12])
def test_link_round_trip(rate, config):
    rng = random.Random(rate * 10 + config)
    channels = [model.LaneChannel(rng.randrange(32), rng.randrange(3)) for _ in range(NUM_LANES)]
    setup = model.LinkSetup(rate=rate, deskew=model.required_deskew(channels, rate),
                            channels=channels, periods=4, seed=rng.getrandbits(32))
    if config:
        read = model.first_switch_read(PERIOD + 10)
        setup.switch = model.Switch(read, config)
        setup.faults = [model.Garbage(config - 1, read)]
    run = model.simulate(setup)
    assert all(word.checked == 0xFFFF for word in run.words)
    assert [slot for word in run.words for slot in word.slots] == run.stream[:16 * len(run.words)]
    assert all(lowest >= 0 for lowest, _ in model.schedule_margins(run))


def test_generated_cases_are_current(tmp_path):
    folder = ROOT / "tests" / "cases"
    make_cases.generate(tmp_path, list(make_cases.CASES))
    for name in make_cases.CASES:
        for path in sorted((tmp_path / name).glob("*.hex")):
            committed = folder / name / path.name
            assert committed.is_file(), f"{committed} is missing"
            assert committed.read_bytes() == path.read_bytes(), f"{committed} is out of date"

# ----------------------------------------------------------------------
# test_model.py    Model checks against the analytic channel
# ----------------------------------------------------------------------

import cmath
import filecmp
import math
import os
import sys
import tempfile

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import make_cases, make_tables, muscovite
from model.channel import Channel, Tap, link_gains
from model.muscovite import (
    ACQUIRE, ADDRESS_DETECT, ADDRESS_DOPPLER0, ADDRESS_DOPPLER1, ADDRESS_DROP, ADDRESS_LINK_EN, ADDRESS_LOOP,
    ADDRESS_STATUS, IDLE, NEW, SUBCARRIERS, TRACK, Muscovite, find_peaks, pair_average, transform,
)

# Tolerances, relative to the mean power of the analytic channel:
#   delays held at the true value: EVM -30 dB, the floor of 14-bit gains,
#   12-bit sine tables and the 1/64-bin grid of the window correction lies
#   near -38 dB;
#   closed delay loop with KD = 1: EVM -20 dB, since the loop dithers by one
#   step of 1/64 bin (0.08 rad at the band edge) around the true delay.
OPEN_LOOP_EVM_DB = -30.0
CLOSED_LOOP_EVM_DB = -20.0
UNCORRECTED_EVM_DB = -10.0

# The two-tap power sum of equal sidelobes needs 3.0 dB
SIDELOBE_MARGIN_DB = 3.0

SYMBOL_STEP = 14
SYMBOL_OFFSET = 7


# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------

def two_tap_channel(seed):
    return Channel([
        Tap(20.0, 0, link_gains(5000, seed)),
        Tap(45.5, 1, link_gains(4000, seed + 1)),
    ])


def worst_sidelobes(steps):
    """Largest sidelobe peak of one tap by distance from its own peak, over fractional delays."""
    offsets = np.arange(-512, 512)
    worst = np.zeros(513)
    for fraction in np.linspace(-0.5, 0.5, steps + 1):
        x = offsets - fraction
        with np.errstate(invalid="ignore", divide="ignore"):
            power = (np.sin(math.pi * 819 * x / 1024) / (1024 * np.sin(math.pi * x / 1024))) ** 2
        power[x == 0] = (819 / 1024) ** 2
        peaks = (power > np.roll(power, 1)) & (power >= np.roll(power, -1))
        main = int(np.argmax(power))
        for index in np.nonzero(peaks)[0]:
            distance = abs(int(index) - main)
            distance = min(distance, 1024 - distance)
            if distance:
                worst[distance] = max(worst[distance], power[index] / power[main])
    return worst


def greedy_peaks(profile, threshold):
    candidates = sorted(muscovite.local_peaks(profile, threshold), key=lambda peak: (-peak[1], peak[0]))
    peaks = []
    for candidate in candidates:
        if len(peaks) < 8 and not any(muscovite.rejects(peak, candidate) for peak in peaks):
            peaks.append(candidate)
    return peaks


def configured_block(channel, loop):
    block = Muscovite(lanes=4)
    block.write(ADDRESS_DOPPLER0, channel.doppler_units(0))
    block.write(ADDRESS_DOPPLER1, channel.doppler_units(1))
    block.write(ADDRESS_DETECT, 0x100000)
    block.write(ADDRESS_LOOP, loop)
    return block


def error_db(block, channel, symbol):
    coefficients = np.array(block.start(symbol & 0xFF))
    rebuilt = coefficients[:, 0] + 1j * coefficients[:, 1]
    analytic = channel.response(symbol).T.reshape(-1)
    power = np.mean(np.abs(analytic) ** 2)
    return 10 * math.log10(np.mean(np.abs(rebuilt - analytic) ** 2) / power)


def open_loop_error(seed, corrected=True):
    # Place the slots on the true delays after acquisition, freeze the delay
    # and Doppler loops, and re-acquire over a restart so that both gains of
    # the phase step see the same window correction.
    channel = two_tap_channel(seed)
    block = configured_block(channel, 0x000002)
    if not corrected:
        block.window_correction = [block.window_correction[0]] * 64
    symbols = [0, 14, 114, 128, 142]
    for index, symbol in enumerate(symbols):
        if index == 2:
            for slot in range(8):
                if block.slot_state[slot] != IDLE:
                    nearest = min(channel.taps, key=lambda tap: abs(tap.delay * 64 - block.slot_delay[slot]))
                    block.slot_delay[slot] = int(round(nearest.delay * 64))
        block.occasion(symbol, channel.estimates(symbol))
    return block, channel, error_db(block, channel, symbols[-1] + SYMBOL_OFFSET)


# ----------------------------------------------------------------------
# Rebuilt channel
# ----------------------------------------------------------------------

def test_open_loop_matches_channel():
    for seed in (1, 2, 3):
        block, channel, error = open_loop_error(seed)
        tracked = [block.slot_state[slot] for slot in range(2)]
        assert tracked == [TRACK, TRACK], tracked
        assert [block.slot_cluster[slot] for slot in range(2)] == [0, 1]
        assert error < OPEN_LOOP_EVM_DB, (seed, error)


def test_without_window_correction_error_is_large():
    for seed in (1, 2, 3):
        _, _, error = open_loop_error(seed, corrected=False)
        assert error > UNCORRECTED_EVM_DB, (seed, error)


def test_closed_loop_matches_channel():
    channel = two_tap_channel(1)
    block = configured_block(channel, 0x00020102)
    errors = []
    for occasion in range(48):
        symbol = SYMBOL_STEP * occasion
        block.occasion(symbol & 0xFF, channel.estimates(symbol))
        if occasion >= 44:
            errors.append(error_db(block, channel, symbol + SYMBOL_OFFSET))
    delays = sorted(block.slot_delay[slot] for slot in range(8) if block.slot_state[slot] == TRACK)
    assert len(delays) == 2, delays
    assert abs(delays[0] - 20 * 64) <= 4 and abs(delays[1] - 45.5 * 64) <= 2, delays
    assert max(errors) < CLOSED_LOOP_EVM_DB, errors


# ----------------------------------------------------------------------
# Coefficient order
# ----------------------------------------------------------------------

def test_coefficient_order():
    block = Muscovite(lanes=4)
    block.write(ADDRESS_LINK_EN, 0x5200 | 0xFF)
    links = [1, 4, 6]
    bank = block.banks[1]
    bank.valid[0] = 1
    bank.delay[0] = 200
    for link in range(8):
        bank.gains[0][link] = (300 * (link + 1), -150 * link)
    block.bank_ready = True
    coefficients = block.start(0)

    assert len(coefficients) == SUBCARRIERS * len(links)
    for subcarrier in (0, 1, 2, 1000, 3275):
        rotation = cmath.exp(-2j * math.pi * 200 * (subcarrier - 1) / 2 ** 18)
        for position, link in enumerate(links):
            gain_i, gain_q = bank.gains[0][link]
            expected = complex(gain_i, gain_q) * rotation * 4
            real, imag = coefficients[subcarrier * len(links) + position]
            # The lanes truncate the phase to 1/1,024 turn
            tolerance = abs(expected) * 2 * math.pi / 1024 + 2
            assert abs(complex(real, imag) - expected) < tolerance, (subcarrier, link, real, imag, expected)


# ----------------------------------------------------------------------
# Arithmetic and detector details
# ----------------------------------------------------------------------

def test_pair_average_rounds_half_up():
    estimates = [(1, -1), (2, -2), (-3, 3), (0, 0)] + [(0, 0)] * 1634
    points = pair_average(estimates)
    assert points[0].tolist() == [2, -1]
    assert points[1].tolist() == [-1, 2]


def test_transform_places_tap_at_its_delay():
    subcarriers = 2 * np.arange(1638)
    channel = np.exp(-2j * math.pi * subcarriers * 37 / 4096) * 8000
    estimates = list(zip(np.round(channel.real).astype(int).tolist(), np.round(channel.imag).astype(int).tolist()))
    bins, saturated = transform(pair_average(estimates))
    magnitude = np.hypot(bins[:, 0], bins[:, 1])
    assert int(np.argmax(magnitude)) == 37
    assert abs(magnitude[37] - 8000 * 819 / 1024) < 40
    assert not saturated


def test_full_scale_input_saturates():
    block = Muscovite(lanes=4)
    block.write(ADDRESS_LINK_EN, 0xFF01)
    tone = np.exp(-2j * math.pi * 2 * np.arange(1638) / 4096) * 32767 * math.sqrt(2)
    real = np.clip(np.round(tone.real), -32768, 32767).astype(int).tolist()
    imag = np.clip(np.round(tone.imag), -32768, 32767).astype(int).tolist()
    block.occasion(0, [list(zip(real, imag))])
    assert block.read(ADDRESS_STATUS) & 1 == 1
    block.write(ADDRESS_STATUS, 1)
    assert block.read(ADDRESS_STATUS) == 0


def test_peak_order_and_overflow():
    profile = np.zeros(1024, dtype=np.int64)
    for index, bin_index in enumerate(range(10, 1000, 100)):
        profile[bin_index] = 1000 + (index % 3)
    peaks = find_peaks(profile, 500)
    assert len(peaks) == 8
    assert [power for _, power in peaks] == sorted((power for _, power in peaks), reverse=True)
    equal = [bin_index for bin_index, power in peaks if power == 1000]
    assert equal == sorted(equal)
    assert find_peaks(profile, 2000) == []


def test_sidelobe_table_has_margin():
    worst = worst_sidelobes(1024)
    first = 2
    for last, shift in muscovite.SIDELOBE_SHIFTS:
        bound = -10 * math.log10(2 ** shift)
        sidelobe = 10 * math.log10(worst[first:last + 1].max())
        assert bound - sidelobe >= SIDELOBE_MARGIN_DB, (first, last, bound, sidelobe)
        first = last + 1
    assert first == 513, first


def test_peak_search_matches_greedy_list():
    # Spikes on a noise floor, each with seven satellites at or just under
    # its bound, so that passes fill with rejected candidates
    generator = np.random.default_rng(5)
    most = 0
    for trial in range(300):
        profile = generator.integers(0, 1 << 8, 1024)
        for _ in range(generator.integers(1, 6)):
            centre = int(generator.integers(0, 1024))
            power = int(2 ** generator.uniform(14, 32))
            profile[centre] = power
            for offset in (2, -2, 4, -4, 6, -6, 8):
                level = power >> muscovite.sidelobe_shift(abs(offset))
                profile[(centre + offset) % 1024] = max(level - int(generator.integers(0, 3)), 0)
        threshold = int(2 ** generator.uniform(6, 16))
        peaks, passes = muscovite.search_peaks(profile, threshold)
        assert peaks == greedy_peaks(profile, threshold), trial
        assert passes <= 8, (trial, passes)
        most = max(most, passes)
    assert most >= 3, most


def test_half_bin_tap_leaves_no_sidelobe_slots():
    # At the reset threshold the sidelobes of the half-bin tap, 4 and 5 bins
    # out and 19 dB down, pass DETECT_THRESHOLD.
    channel = Channel([Tap(20.0, 0, link_gains(5000, 5)), Tap(45.5, 1, link_gains(6000, 6))])
    block = configured_block(channel, 0x00080402)
    block.write(ADDRESS_DETECT, 0x00010000)
    for occasion in range(3):
        symbol = SYMBOL_STEP * occasion
        block.occasion(symbol, channel.estimates(symbol))
    slots = [slot for slot in range(8) if block.slot_state[slot] != IDLE]
    strays = [block.slot_delay[slot] / 64 for slot in slots
              if min(abs(block.slot_delay[slot] / 64 - tap.delay) for tap in channel.taps) > 1]
    assert strays == [], strays
    assert [block.slot_state[slot] for slot in slots] == [TRACK, TRACK], slots


def test_candidate_test_wraps():
    # A tap at 0.6875 bins puts its main lobe's edge on bin 1023, 12.6 dB
    # down and only 0.6 dB inside the bound at D = 2. A tap at 1023.5 bins
    # (given as -0.5 so that the pair average keeps it) fills bins 1023 and
    # 0 equally. Neither may leave a second candidate across the wrap.
    for delay in (0.6875, 1023.5 - 1024):
        subcarriers = 2 * np.arange(1638)
        channel = np.exp(-2j * math.pi * subcarriers * delay / 4096) * 6000
        estimates = list(zip(np.round(channel.real).astype(int).tolist(), np.round(channel.imag).astype(int).tolist()))
        bins, _ = transform(pair_average(estimates))
        profile = (bins[:, 0] * bins[:, 0] + bins[:, 1] * bins[:, 1]) >> 3
        threshold = muscovite.REGISTER_FIELDS[ADDRESS_DETECT][1]
        near = [peak_bin for peak_bin, _ in muscovite.local_peaks(profile, threshold)
                if muscovite.bin_distance(peak_bin, 0) <= 2]
        assert len(near) == 1, (delay, near)
        listed = [peak_bin for peak_bin, _ in find_peaks(profile, threshold)]
        assert listed == near, (delay, listed)


def test_half_bin_tap_leads_the_lanes():
    # The tap at 30.5 bins is the strongest of five, yet its window loss
    # puts its level A 0.7 dB under the weakest tap's. The delay loop is
    # narrowed after acquisition, and the filtered gains need about a dozen
    # occasions to settle once the delay has reached the tap.
    taps = [Tap(30.5, 0, link_gains(5000, 1)), Tap(60.0, 1, link_gains(4500, 2)), Tap(90.0, 0, link_gains(4400, 3)),
            Tap(120.0, 1, link_gains(4300, 4)), Tap(150.0, 0, link_gains(4200, 5))]
    channel = Channel(taps)
    block = configured_block(channel, 0x00020802)
    for occasion in range(20):
        if occasion == 6:
            block.write(ADDRESS_LOOP, 0x00020102)
        symbol = SYMBOL_STEP * occasion
        block.occasion(symbol & 0xFF, channel.estimates(symbol))
    tracked = [slot for slot in range(8) if block.slot_state[slot] == TRACK]
    assert len(tracked) == 5, block.slot_state
    strongest = min(tracked, key=lambda slot: abs(block.slot_delay[slot] / 64 - 30.5))
    bank = block.banks[1 - block.active]
    carried = [bank.slot[lane] for lane in range(block.lanes) if bank.valid[lane]]
    assert len(carried) == 4 and strongest in carried, (strongest, carried)
    assert carried[0] == strongest, (strongest, carried)


def test_merge_keeps_slots_two_bins_apart():
    # Slots at bins 100, 101 and 102 with falling levels. Slot 1 falls to
    # slot 0, and once removed it no longer removes slot 2.
    channel = Channel([Tap(100.0, 0, link_gains(6000, 1)), Tap(101.0, 1, link_gains(4000, 2)),
                       Tap(102.0, 0, link_gains(2500, 3))])
    block = configured_block(channel, 0x00080402)
    for slot, bin_index in enumerate((100, 101, 102)):
        block.slot_state[slot] = NEW
        block.slot_delay[slot] = bin_index * 64
    block.occasion(0, channel.estimates(0))
    assert block.slot_state[:3] == [ACQUIRE, IDLE, ACQUIRE], block.slot_state
    levels = block.trace["gain_level"][:3]
    assert levels == sorted(levels, reverse=True), levels


def test_strong_tap_in_upper_slot_is_rebuilt():
    # Four taps fill slots 0 to 3, and a stronger one arrives while all four
    # are in use, so it takes slot 4. The weakest of the four then fades and
    # is dropped. The delay loop is narrowed once the new tap is tracked.
    first = [Tap(20.0, 0, link_gains(4000, 1)), Tap(31.25, 0, link_gains(3000, 2)),
             Tap(57.75, 1, link_gains(3500, 3)), Tap(68.0, 1, link_gains(2600, 4))]
    strong = Tap(44.25, 1, link_gains(6000, 5))
    before, arrived, faded = Channel(first), Channel(first + [strong]), Channel(first[:3] + [strong])
    block = configured_block(before, 0x00020402)
    block.write(ADDRESS_DROP, 0x100000)
    errors = []
    for occasion in range(22):
        channel = before if occasion < 3 else arrived if occasion < 5 else faded
        if occasion == 12:
            block.write(ADDRESS_LOOP, 0x00020102)
        symbol = SYMBOL_STEP * occasion
        block.occasion(symbol & 0xFF, channel.estimates(symbol))
        if occasion >= 18:
            errors.append(error_db(block, channel, symbol + SYMBOL_OFFSET))
    strong_slots = [slot for slot in range(8)
                    if block.slot_state[slot] == TRACK and abs(block.slot_delay[slot] / 64 - strong.delay) < 0.5]
    assert strong_slots and strong_slots[0] >= 4, strong_slots
    assert max(errors) < CLOSED_LOOP_EVM_DB, errors


def test_crossing_taps_are_not_added_twice():
    # A cluster-1 tap moves through a cluster-0 tap at a quarter bin an
    # occasion and stops at 45.0. The delay loop is wide while it moves and
    # narrowed in two steps after it stops.
    still = [Tap(20.0, 0, link_gains(4000, 1)), Tap(40.25, 0, link_gains(5000, 2))]
    gains = link_gains(3500, 3)
    moving = Channel(still + [Tap(37.75, 1, gains, drift=0.25 / SYMBOL_STEP)])
    settled = Channel(still + [Tap(45.0, 1, gains)])
    block = configured_block(moving, 0x00021002)
    doubled = []
    errors = []
    for occasion in range(44):
        channel = moving if occasion <= 29 else settled
        if occasion == 32:
            block.write(ADDRESS_LOOP, 0x00020402)
        if occasion == 36:
            block.write(ADDRESS_LOOP, 0x00020102)
        symbol = SYMBOL_STEP * occasion
        block.occasion(symbol & 0xFF, channel.estimates(symbol))
        bank = block.banks[1 - block.active]
        bins = [(bank.delay[lane] + 32) >> 6 for lane in range(block.lanes) if bank.valid[lane]]
        doubled.extend(occasion for index, one in enumerate(bins) for other in bins[:index] if abs(one - other) <= 1)
        error = error_db(block, channel, symbol + SYMBOL_OFFSET)
        if occasion >= 40:
            errors.append(error)
    assert doubled == [], doubled
    assert max(errors) < CLOSED_LOOP_EVM_DB, errors


def test_acquisition_sequence():
    channel = two_tap_channel(4)
    block = configured_block(channel, 0x00080402)
    states = []
    for occasion in range(3):
        symbol = SYMBOL_STEP * occasion
        block.occasion(symbol, channel.estimates(symbol))
        states.append([block.slot_state[slot] for slot in range(2)])
    assert states == [[IDLE, IDLE], [ACQUIRE, ACQUIRE], [TRACK, TRACK]], states


# ----------------------------------------------------------------------
# Generated files
# ----------------------------------------------------------------------

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def stale_files(root):
    stale = []
    tables = {
        "quarter_wave.vh": make_tables.quarter_wave_lines(),
        "window_correction.vh": make_tables.window_correction_lines(),
        "delay_reference.vh": make_tables.delay_reference_lines(),
    }
    for name, lines in tables.items():
        path = os.path.join(root, "rtl", name)
        if not os.path.exists(path) or open(path).read() != "\n".join(lines) + "\n":
            stale.append(name)
    with tempfile.TemporaryDirectory() as scratch:
        for name, build in make_cases.RUNS.items():
            build().save(scratch)
            for filename in ("program.hex", "estimates.hex", "expected.hex"):
                committed = os.path.join(root, "tests", "cases", name, filename)
                fresh = os.path.join(scratch, name, filename)
                if not os.path.exists(committed) or not filecmp.cmp(committed, fresh, shallow=False):
                    stale.append(os.path.join(name, filename))
    return stale


def test_generated_files_are_current():
    stale = stale_files(REPOSITORY)
    assert stale == [], stale


# ----------------------------------------------------------------------
# Plain runner
# ----------------------------------------------------------------------

def main():
    passed = 0
    failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                passed += 1
                print("PASS", name)
            except Exception as error:
                failed += 1
                print("FAIL", name, repr(error))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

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

from model import make_cases, make_tables
from model.channel import Channel, Tap, link_gains
from model.muscovite import (
    ACQUIRE, ADDRESS_DETECT, ADDRESS_DOPPLER0, ADDRESS_DOPPLER1, ADDRESS_LINK_EN, ADDRESS_LOOP,
    ADDRESS_STATUS, IDLE, SUBCARRIERS, TRACK, Muscovite, find_peaks, pair_average, transform,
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

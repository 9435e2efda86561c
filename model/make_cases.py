#!/usr/bin/env python3
# ----------------------------------------------------------------------
# make_cases.py    Testbench programs, estimates and expected coefficients
# ----------------------------------------------------------------------

import argparse
import copy
import math
import os
import re
import sys

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.channel import Channel, Tap, edge_channel, ladder_channel, link_gains, train_channel
from model.muscovite import (
    ADDRESS_DETECT, ADDRESS_DOPPLER0, ADDRESS_DOPPLER1, ADDRESS_DROP, ADDRESS_GAP_LIMIT, ADDRESS_ID,
    ADDRESS_LANE, ADDRESS_LANE_EN, ADDRESS_LINK_EN, ADDRESS_LOOP, ADDRESS_SLOT_DELAY, ADDRESS_SLOTS,
    ACQUIRE, ADDRESS_STATUS, ESTIMATES, IDLE, LINKS, SLOTS, TRACK, Muscovite, bin_distance, find_peaks, pair_average,
    transform,
)

RULE = "// " + "-" * 70

OPCODE_END = 0x00
OPCODE_WRITE = 0x01
OPCODE_READ = 0x02
OPCODE_OCCASION = 0x03
OPCODE_SYMBOL = 0x04
OPCODE_WAIT = 0x05
OPCODE_SYNC = 0x06
OPCODE_CORE_RESET = 0x07
OPCODE_REG_RESET = 0x08
OPCODE_START_ONLY = 0x09
OPCODE_READ_FIRST = 0x0A
OPCODE_PARTIAL = 0x0B
OPCODE_ACCESS_RESET = 0x0C

# The lane count is the top level's parameter, read from its RTL
LANES = int(re.search(r"parameter\s+LANES\s*=\s*(\d+)",
                      open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "muscovite.v")).read()).group(1))
DETECT_THRESHOLD = 0x00100000
DOPPLER_OFFSET = 4

# An occasion's processing ends at most this long after its last estimate
LINK_CYCLES = 6000
END_CYCLES = 4000


def word(real, imag):
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


# ----------------------------------------------------------------------
# Run builder
# ----------------------------------------------------------------------

class Run:
    """Drives the model and records the same events as testbench commands."""

    def __init__(self, name, channel, in_flight=None):
        self.name = name
        self.channel = channel
        self.in_flight = in_flight
        self.model = Muscovite(lanes=LANES)
        self.program = []
        self.estimates = []
        self.expected = []
        self.symbols = []
        self.gain_reads = {}

    def command(self, opcode, argument=0):
        self.program.append((opcode << 24) | (argument & 0xFFFFFF))

    def write(self, address, data):
        self.command(OPCODE_WRITE, address)
        self.program.append(data & 0xFFFFFFFF)
        self.model.write(address, data)

    def read(self, address, mask=0xFFFFFFFF, first=False):
        self.command(OPCODE_READ_FIRST if first else OPCODE_READ, address)
        value = self.model.read(address)
        self.program.extend([value & mask, mask])
        if address >= ADDRESS_LANE and address & 0x8:
            self.gain_reads.setdefault(address, set()).add((value >> 27) & 1)
        return value

    def configure(self, link_enable=0xFFFF):
        self.write(ADDRESS_DOPPLER0, self.channel.doppler_units(0) + DOPPLER_OFFSET)
        self.write(ADDRESS_DOPPLER1, self.channel.doppler_units(1) - DOPPLER_OFFSET)
        self.write(ADDRESS_DETECT, DETECT_THRESHOLD)
        self.write(ADDRESS_LINK_EN, link_enable)

    def occasion(self, symbol, count=None, settle=True, estimates=None):
        mask = self.model.links_transform()
        links = [link for link in range(8) if (mask >> link) & 1]
        if estimates is None:
            estimates = self.channel.estimates(symbol, links)
        if count is not None and not 1 <= count < len(links) * ESTIMATES:
            raise ValueError("a short occasion sends fewer estimates than its links")

        # Counts above 255 go in a word of their own
        if count is not None and count > 255:
            self.command(OPCODE_PARTIAL, (len(links) << 8) | (symbol & 0xFF))
            self.program.append(count)
        else:
            self.command(OPCODE_OCCASION, ((count or 0) << 16) | (len(links) << 8) | (symbol & 0xFF))
        flat = [pair for row in estimates for pair in row]
        self.estimates.extend(word(real, imag) for real, imag in flat[: count or len(flat)])
        self.model.occasion(symbol & 0xFF, estimates, count)
        if settle and count is None:
            self.sync()
            self.wait(self.settle_cycles(len(links)))

    # After its last estimate is taken, an occasion has at most that link and
    # the one before it in the transform, so runs that set in_flight to 2
    # wait for two links and the occasion end instead of all of them.
    def settle_cycles(self, links):
        if self.in_flight is not None:
            links = min(links, self.in_flight)
        return links * LINK_CYCLES + END_CYCLES

    def preview(self, symbol, estimates=None):
        """The model after an occasion that is not sent, for thresholds taken from its result."""
        mask = self.model.links_transform()
        links = [link for link in range(8) if (mask >> link) & 1]
        if estimates is None:
            estimates = self.channel.estimates(symbol, links)
        trial = copy.deepcopy(self.model)
        trial.occasion(symbol & 0xFF, estimates)
        return trial

    def symbol(self, symbol):
        coefficients = self.model.start(symbol & 0xFF)
        self.command(OPCODE_SYMBOL, symbol & 0xFF)
        self.program.append(len(coefficients))
        self.expected.extend(word(real, imag) for real, imag in coefficients)
        self.symbols.append((symbol, coefficients))
        return coefficients

    def start_only(self, symbol):
        self.command(OPCODE_START_ONLY, symbol & 0xFF)
        self.model.drop_start(symbol & 0xFF)

    def wait(self, cycles):
        self.command(OPCODE_WAIT, cycles)

    def sync(self):
        self.command(OPCODE_SYNC)

    def core_reset(self, cycles=8):
        self.command(OPCODE_CORE_RESET, cycles)
        self.model.reset_core()

    def access_reset(self, delay, cycles, first, second):
        """An access from idle with a core reset delay cycles after it is posted and
        the next access chained to it, each (write, address, data). The bench
        takes each access as performed before the reset or after it, and the
        words give the read data, or the value that a write leaves, for each."""
        require(first[1] != second[1], "access_reset: the two accesses share an address")
        after_reset = copy.deepcopy(self.model)
        after_reset.reset_core()
        self.command(OPCODE_ACCESS_RESET, (cycles << 8) | delay)
        for write, address, data in (first, second):
            if write:
                written = copy.deepcopy(after_reset)
                written.write(address, data)
                before, after = after_reset.read(address), written.read(address)
            else:
                before, after = self.model.read(address), after_reset.read(address)
            self.program.extend([(int(write) << 8) | address, data & 0xFFFFFFFF, before, after])
        # A write performed after the reset leaves its value, which the model
        # does not hold; the caller writes both registers again
        self.model.reset_core()

    def register_reset(self, cycles=4):
        self.command(OPCODE_REG_RESET, cycles)
        self.model.reset_register()

    def next_bank(self):
        """The bank that the next start uses."""
        model = self.model
        return model.banks[1 - model.active] if model.bank_ready else model.banks[model.active]

    def tracked_lanes(self):
        return [lane for lane in range(LANES) if self.next_bank().valid[lane]]

    def lane_readback(self, lanes=range(LANES), links=range(8)):
        for lane in lanes:
            self.read(ADDRESS_LANE + 16 * lane)
            self.read(ADDRESS_LANE + 16 * lane + 1)
            for link in links:
                self.read(ADDRESS_LANE + 16 * lane + 8 + link)

    def slot_readback(self):
        self.read(ADDRESS_SLOTS)
        for slot in range(8):
            self.read(ADDRESS_SLOT_DELAY + slot)
        self.read(ADDRESS_DOPPLER0)
        self.read(ADDRESS_DOPPLER1)

    def finish(self):
        self.sync()
        self.command(OPCODE_END)

    def save(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        files = [
            ("program.hex", "Command words of the %s run" % self.name, self.program),
            ("estimates.hex", "DMRS estimates of the %s run" % self.name, self.estimates),
            ("expected.hex", "Expected coefficients of the %s run" % self.name, self.expected),
        ]
        for filename, description, words in files:
            with open(os.path.join(folder, filename), "w") as handle:
                handle.write(RULE + "\n")
                handle.write("// %s    %s\n" % (filename, description))
                handle.write("// Generated by model/make_cases.py, not to be edited by hand\n")
                handle.write(RULE + "\n")
                for value in words:
                    handle.write("%08x\n" % value)


# ----------------------------------------------------------------------
# Checks on the generated runs
# ----------------------------------------------------------------------

def require(condition, message):
    if not condition:
        raise RuntimeError(message)


def nonzero(coefficients):
    return any(real or imag for real, imag in coefficients)


def acquire(run, first_symbol=0, step=14):
    for index in range(3):
        run.occasion(first_symbol + step * index)
    require(run.tracked_lanes(), "%s: no lane carries a TRACK tap after three occasions" % run.name)
    return first_symbol + step * 2


# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

def workload():
    run = Run("workload", train_channel(seed=1))
    run.configure()
    last = acquire(run)
    require(nonzero(run.symbol(last + 5)), "workload: first symbol is zero")

    # Third occasion while the symbol is output
    run.occasion(last + 14, settle=False)
    run.sync()
    run.wait(8 * LINK_CYCLES + END_CYCLES)
    require(nonzero(run.symbol(last + 19)), "workload: second symbol is zero")
    run.sync()
    run.read(ADDRESS_STATUS)
    run.slot_readback()
    run.finish()
    return run


def backpressure():
    run = Run("backpressure", train_channel(seed=2))
    run.configure(0x0F0F)
    last = acquire(run)
    require(nonzero(run.symbol(last + 5)), "backpressure: symbol is zero")

    # Second start pending during the first symbol, third dropped
    run.symbol(last + 6)
    run.start_only(last + 7)
    run.wait(200)
    status = run.read(ADDRESS_STATUS)
    require(status & 0x2, "backpressure: start_dropped not set")
    run.write(ADDRESS_STATUS, 0x2)
    require(run.read(ADDRESS_STATUS) == 0, "backpressure: STATUS not cleared")
    run.finish()
    return run


def partial():
    run = Run("partial", train_channel(seed=3))
    run.configure(0x0F0F)
    last = acquire(run)

    # Two lanes of one cluster
    for cluster in (0, 1):
        lanes = [lane for lane in run.tracked_lanes() if run.next_bank().cluster[lane] == cluster]
        if len(lanes) >= 2:
            break
    require(len(lanes) >= 2, "partial: no cluster with two taps in lanes")
    lane_enable = (1 << lanes[0]) | (1 << lanes[1])
    run.write(ADDRESS_LANE_EN, lane_enable)
    run.read(ADDRESS_LANE_EN)
    require(nonzero(run.symbol(last + 5)), "partial: symbol is zero")
    run.sync()
    run.lane_readback(lanes, range(4))
    run.finish()
    return run


def idle():
    run = Run("idle", train_channel(seed=4))
    run.configure(0x0303)
    run.wait(20000)
    last = acquire(run)
    run.symbol(last + 5)
    run.sync()

    run.wait(20000)
    run.occasion(last + 14)
    require(nonzero(run.symbol(last + 16)), "idle: symbol is zero")
    run.finish()
    return run


def core_reset():
    run = Run("core_reset", train_channel(seed=5))

    # In the middle of an occasion
    run.configure(0x0303)
    run.occasion(0)
    run.occasion(14, settle=False)
    run.sync()
    run.core_reset()
    run.read(ADDRESS_ID, first=True)
    run.read(ADDRESS_LINK_EN)
    run.read(ADDRESS_SLOTS)

    # In the middle of a symbol
    run.configure(0x0303)
    last = acquire(run)
    require(nonzero(run.symbol(last + 5)), "core_reset: symbol is zero")
    run.wait(3000)
    run.core_reset()
    run.read(ADDRESS_ID, first=True)

    # While the units are gated
    run.wait(10000)
    run.core_reset()
    run.read(ADDRESS_ID, first=True)
    run.read(ADDRESS_DOPPLER0)
    run.read(ADDRESS_STATUS)

    # Traffic from the reset state
    run.configure(0x0303)
    last = acquire(run, 100)
    require(nonzero(run.symbol(last + 5)), "core_reset: final symbol is zero")
    run.sync()
    run.lane_readback(range(LANES), range(2))
    run.finish()
    return run


def reg_reset():
    run = Run("reg_reset", train_channel(seed=6))
    run.configure(0x0303)
    run.write(ADDRESS_GAP_LIMIT, 0x20)
    last = acquire(run)

    # During a symbol and an occasion
    run.symbol(last + 5)
    run.occasion(last + 14, settle=False)
    run.wait(2000)
    run.register_reset()
    run.read(ADDRESS_DETECT, first=True)
    run.read(ADDRESS_GAP_LIMIT)
    run.read(ADDRESS_LINK_EN)
    run.sync()
    run.wait(2 * LINK_CYCLES + END_CYCLES)
    require(nonzero(run.symbol(last + 16)), "reg_reset: symbol is zero")

    run.sync()
    run.register_reset(12)
    run.read(ADDRESS_DOPPLER0, first=True)
    run.read(ADDRESS_ID)
    run.finish()
    return run


def registers():
    run = Run("registers", train_channel(seed=7))

    # Reset values and field masks
    for address in (ADDRESS_ID, ADDRESS_LINK_EN, ADDRESS_LANE_EN, ADDRESS_LOOP, ADDRESS_DETECT, ADDRESS_DROP,
                    ADDRESS_GAP_LIMIT, ADDRESS_DOPPLER0, ADDRESS_DOPPLER1, ADDRESS_STATUS, ADDRESS_SLOTS):
        run.read(address)
    run.write(ADDRESS_LOOP, 0xFFFFFFFF)
    run.read(ADDRESS_LOOP)
    run.write(ADDRESS_LOOP, 0x00080402)
    run.write(ADDRESS_GAP_LIMIT, 0x1234)
    run.read(ADDRESS_GAP_LIMIT)
    run.write(ADDRESS_GAP_LIMIT, 0x1C)
    run.write(ADDRESS_LANE_EN, 0xFF)
    run.read(ADDRESS_LANE_EN)
    run.write(ADDRESS_ID, 0)
    run.write(0x0B, 0xFFFFFFFF)
    for address in (ADDRESS_ID, 0x0B, 0x0F, 0x18, 0x7F, 0x82, 0x87, ADDRESS_LANE + 16 * LANES,
                    ADDRESS_LANE + 16 * 7 + 15):
        run.read(address)

    run.configure(0x0F0F)
    last = acquire(run)
    run.slot_readback()

    # LINK_EN and LANE_EN written during a symbol
    run.symbol(last + 5)
    run.wait(1000)
    run.lane_readback(range(LANES), range(4))
    run.write(ADDRESS_LINK_EN, 0x050F)
    run.write(ADDRESS_LANE_EN, 0x5)
    run.sync()
    require(nonzero(run.symbol(last + 6)), "registers: second symbol is zero")

    # LINK_EN.transform written during an occasion
    run.occasion(last + 14, settle=False)
    run.wait(1000)
    run.write(ADDRESS_LINK_EN, 0x0F03)
    run.sync()
    run.wait(4 * LINK_CYCLES + END_CYCLES)
    run.occasion(last + 28)
    run.slot_readback()

    # Abandoned occasion
    run.occasion(last + 42, count=200)
    run.wait(1000)
    run.occasion(last + 56)
    status = run.read(ADDRESS_STATUS)
    require(status & 0x4, "registers: occasion_abandoned not set")
    run.write(ADDRESS_STATUS, 0x7)
    run.read(ADDRESS_STATUS)

    # A start with no coefficient-side link
    run.write(ADDRESS_LINK_EN, 0x0003)
    require(run.symbol(last + 60) == [], "registers: start without links issued coefficients")
    run.wait(100)
    run.lane_readback(range(LANES), range(4))
    run.write(ADDRESS_LINK_EN, 0x0F03)
    run.write(ADDRESS_LANE_EN, 0xF)
    run.symbol(last + 61)

    # Abandoned occasion whose first link is complete and still in the
    # transform when the next occasion starts, about 5,000 cycles before its
    # readout. The next occasion leaves that link out of its mask, so the
    # readout is ignored, and the wait covers it as a link in flight.
    run.sync()
    run.occasion(last + 70, count=ESTIMATES + 160)
    require(len(run.model.trace["points"]) == 1, "registers: the abandoned occasion has no complete link")
    run.sync()
    run.write(ADDRESS_LINK_EN, 0x0F02)
    run.occasion(last + 84)
    run.wait(LINK_CYCLES)
    require(run.read(ADDRESS_STATUS) & 0x4, "registers: occasion_abandoned not set")
    run.slot_readback()
    require(nonzero(run.symbol(last + 89)), "registers: symbol after the abandoned occasion is zero")
    run.sync()
    run.lane_readback(range(LANES), range(4))
    run.finish()
    return run


# Core resets that fall from before a register access is taken to after it
# is acknowledged, with the host's next access chained to it
HANDSHAKE_DELAYS = range(0, 36)


def handshake_reset():
    run = Run("handshake_reset", train_channel(seed=8))
    for write in (False, True):
        for delay in HANDSHAKE_DELAYS:
            cycles = 4 + delay % 7
            run.write(ADDRESS_LINK_EN, 0x0505)
            run.write(ADDRESS_GAP_LIMIT, 0x33)
            run.access_reset(delay, cycles, (write, ADDRESS_LINK_EN, 0x0A0A + delay),
                             (write, ADDRESS_GAP_LIMIT, 0x40 + delay))
    run.write(ADDRESS_LINK_EN, 0xFFFF)
    run.write(ADDRESS_GAP_LIMIT, 0x1C)
    run.read(ADDRESS_LINK_EN)
    run.read(ADDRESS_GAP_LIMIT)
    run.finish()
    return run


def registers_and_handshake():
    return chain("registers", [registers(), handshake_reset()])


def saturation():
    channel = train_channel(scale=4.0, seed=8)
    run = Run("saturation", channel)
    run.configure(0x0303)

    # Taps whose sum exceeds the output range
    last = acquire(run)
    coefficients = run.symbol(last + 5)
    clamped = sum(1 for real, imag in coefficients if max(abs(real), abs(imag)) >= 32767)
    require(clamped > 0, "saturation: no coefficient saturates")
    run.sync()

    # Full-scale tone that clamps in the butterflies, on the second link
    # negated so that its sums clamp at the negative end
    tone = np.exp(-2j * math.pi * 2 * np.arange(ESTIMATES) / 4096) * 32767 * math.sqrt(2)
    rows = [list(zip(np.clip(np.round(sign * tone.real), -32768, 32767).astype(int).tolist(),
                     np.clip(np.round(sign * tone.imag), -32768, 32767).astype(int).tolist()))
            for sign in (1, -1)]
    run.occasion(last + 14, estimates=rows)
    require(run.model.trace["saturated"] == [True, True], "saturation: a tone link does not clamp")
    require(run.read(ADDRESS_STATUS) & 0x1, "saturation: transform_saturated not set")
    run.write(ADDRESS_STATUS, 0x1)
    run.read(ADDRESS_STATUS)
    run.slot_readback()
    run.symbol(last + 16)
    run.finish()
    return run


def restart():
    run = Run("restart", train_channel(seed=9))
    run.configure(0x0303)

    # Gaps of 14, 70 and 0 symbols, with the count wrapping
    for symbol in (200, 214, 284, 284):
        run.occasion(symbol)
        run.read(ADDRESS_SLOTS)
    run.occasion(298)
    require(run.tracked_lanes(), "restart: no TRACK lane")
    run.symbol(300)
    run.sync()
    run.slot_readback()

    # A TRACK slot across a restart
    run.occasion(368)
    run.read(ADDRESS_SLOTS)
    run.occasion(382)
    require(nonzero(run.symbol(390)), "restart: symbol is zero")
    run.sync()
    run.slot_readback()
    run.finish()
    return run

# ----------------------------------------------------------------------
# Close peak powers
# ----------------------------------------------------------------------

def occasion_profile(channel, symbol, links=range(LINKS)):
    profile = np.zeros(1024, dtype=np.int64)
    for row in channel.estimates(symbol, links):
        bins, _ = transform(pair_average(row))
        profile += (bins[:, 0] * bins[:, 0] + bins[:, 1] * bins[:, 1]) >> 3
    return profile


# The ladder's bins 38 and 49 arrive in that order and 49 is the larger, so
# 38 moves down the list before 67 arrives. Taps 2 and 4 are scaled so that
# bin 67 lies less than 512 below bin 38, whose bit 9 is 1, and the order of
# the two rests on the low bits of a moved entry. Powers move in steps of a
# few hundred with the scales, and these were found by a search around the
# crossing of the two.
MOVED_TAP, MOVED_BIN, MOVED_SCALE = 2, 38, 1.00002
FOLLOWING_TAP, FOLLOWING_BIN, FOLLOWING_SCALE = 4, 67, 1.0805866


def close_ladder(symbol=0):
    channel = ladder_channel().with_tap_scaled(MOVED_TAP, MOVED_SCALE).with_tap_scaled(FOLLOWING_TAP, FOLLOWING_SCALE)
    profile = occasion_profile(channel, symbol)
    moved_power = int(profile[MOVED_BIN])
    following_power = int(profile[FOLLOWING_BIN])
    require(moved_power & 0x200 and moved_power - 512 < following_power <= moved_power,
            "slots: bin %d at %d is not less than 512 below bin %d at %d" % (
                FOLLOWING_BIN, following_power, MOVED_BIN, moved_power))
    return channel


def require_gain_signs(run, lanes, links):
    for lane in lanes:
        for link in links:
            signs = run.gain_reads.get(ADDRESS_LANE + 16 * lane + 8 + link, set())
            require(signs == {0, 1}, "%s: LANE_GAIN of lane %d link %d not read with both signs of I" % (run.name, lane, link))


# ----------------------------------------------------------------------
# Eight slots
# ----------------------------------------------------------------------

def slots():
    run = Run("slots", close_ladder(), in_flight=2)
    run.configure(0x01FF)
    run.write(ADDRESS_LOOP, 0x00080302)

    # Ten candidate peaks, eight listed
    run.occasion(0)
    listed = [peak_bin for peak_bin, _ in run.model.peak_list]
    require(len(listed) == 8 and listed.index(MOVED_BIN) + 1 == listed.index(FOLLOWING_BIN),
            "slots: peak list %s" % listed)
    run.read(ADDRESS_SLOTS)

    # Every slot in use, in list order
    run.occasion(14)
    run.slot_readback()
    require(IDLE not in run.model.slot_state, "slots: not all eight slots admitted")
    run.occasion(28)
    run.slot_readback()

    # Odd delay step, rebuilt link rotated
    carried = [False] * LANES
    for index, symbol in enumerate((42, 56, 70, 84)):
        run.occasion(symbol)
        run.slot_readback()
        run.write(ADDRESS_LINK_EN, 0x00FF | (0x100 << ((3 * index + 1) % 8)))
        require(nonzero(run.symbol(symbol + 5)), "slots: symbol %d is zero" % (symbol + 5))
        run.sync()
        run.lane_readback()
        bank = run.model.banks[run.model.active]
        for lane in range(LANES):
            carried[lane] |= bool(bank.valid[lane] and bank.delay[lane] & 3)
    require(all(carried), "slots: a lane never rebuilt a delay with a carry into its low phase bits")

    # A level equal to DROP_THRESHOLD is kept, so slot 4 stays and slots 5
    # to 7, which are weaker, are dropped.
    trial = run.preview(98)
    run.write(ADDRESS_DROP, trial.trace["level"][4])
    run.read(ADDRESS_DROP)
    run.occasion(98)
    run.slot_readback()
    require(run.model.slot_state[4] == TRACK and run.model.slot_state[5:] == [IDLE] * 3,
            "slots: drop at slot 4's level left states %s" % run.model.slot_state)

    # Weaker taps admitted again
    run.write(ADDRESS_DROP, 0x400)
    run.occasion(112)
    run.slot_readback()
    require(run.model.slot_state[5:] == [ACQUIRE] * 3, "slots: dropped slots not admitted again")
    run.symbol(117)
    run.sync()
    run.lane_readback()
    require_gain_signs(run, range(LANES), range(8))

    # A silent link with DROP_THRESHOLD 0 makes every sum zero, so no slot
    # is dropped and no delay or Doppler moves
    run.write(ADDRESS_DROP, 0)
    run.write(ADDRESS_LINK_EN, 0x0101)
    delays = list(run.model.slot_delay)
    run.occasion(126, estimates=[[(0, 0)] * ESTIMATES])
    run.slot_readback()
    require(IDLE not in run.model.slot_state and run.model.slot_delay == delays,
            "slots: the silent occasion moved a slot")
    require(nonzero(run.symbol(131)), "slots: symbol after the silent occasion is zero")
    run.sync()
    run.lane_readback()
    run.finish()
    return run


# ----------------------------------------------------------------------
# Fading tap, idle lane and core resets in the occasion end
# ----------------------------------------------------------------------

EDGE_THRESHOLD = 0x00040000


def fading():
    channel = edge_channel()
    run = Run("fading", channel, in_flight=2)
    run.configure(0x2121)
    run.write(ADDRESS_DETECT, EDGE_THRESHOLD)

    # The zero-delay tap's sidelobes keep the last profile word large, and
    # the first link of the next occasion must overwrite it, not add to it.
    symbol = 0
    run.occasion(symbol)
    require(run.model.trace["profile"][1023] >= EDGE_THRESHOLD, "fading: bin 1023 below the threshold")
    run.read(ADDRESS_SLOTS)
    for _ in range(2):
        symbol += 14
        run.occasion(symbol)
        run.slot_readback()
    require(run.tracked_lanes(), "fading: no TRACK lane")
    run.symbol(symbol + 5)
    run.sync()
    run.lane_readback()

    # Bank 1 takes the occasion in which slot 1's tap fades
    while run.model.active != 0:
        symbol += 14
        run.occasion(symbol)
        run.symbol(symbol + 5)
    tap = min(range(len(channel.taps)), key=lambda index: abs(channel.taps[index].delay * 64 - run.model.slot_delay[1]))
    faded = channel.with_tap_scaled(tap, 0.03)
    symbol += 14
    trial = run.preview(symbol, faded.estimates(symbol, (0, 5)))
    levels = trial.trace["level"]
    others = min(levels[slot] for slot in range(SLOTS) if slot != 1 and run.model.slot_state[slot] != IDLE)
    require(levels[1] < others, "fading: faded slot not the weakest")
    run.write(ADDRESS_DROP, (levels[1] + others) // 2)
    run.occasion(symbol, estimates=faded.estimates(symbol, (0, 5)))
    require(run.model.slot_state[1] == IDLE and run.model.slot_state[0] != IDLE, "fading: slot 1 not dropped alone")
    run.symbol(symbol + 5)
    run.sync()
    run.lane_readback()
    bank = run.model.banks[1]
    require(1 not in [bank.slot[lane] for lane in range(LANES) if bank.valid[lane]] and not all(bank.valid),
            "fading: slot 1 still has a lane, or no lane is left over")

    # Occasions without link 5 give every lane a zero link-5 gain, and the
    # lane left over stays zero in every field
    run.write(ADDRESS_DROP, 0x400)
    run.write(ADDRESS_LINK_EN, 0x2101)
    for _ in range(2):
        symbol += 14
        run.occasion(symbol, estimates=faded.estimates(symbol, (0,)))
        run.symbol(symbol + 5)
    bank = run.model.banks[1]
    require(run.model.active == 1 and any(bank.valid) and not all(bank.valid) and
            all(bank.gains[lane][5] == (0, 0) for lane in range(LANES)),
            "fading: a lane of bank 1 holds a link-5 gain")
    run.sync()
    run.lane_readback()
    run.slot_readback()

    # Core reset during the first link. The waits here were measured on the
    # RTL to place the resets in the tracker's work on the first link and in
    # the occasion end.
    run.write(ADDRESS_LINK_EN, 0x2121)
    symbol += 14
    run.occasion(symbol, settle=False)
    run.sync()
    run.wait(4500)
    run.core_reset()
    run.read(ADDRESS_ID, first=True)
    run.read(ADDRESS_SLOTS)
    run.lane_readback(range(LANES), (0, 5))

    # Core reset in the occasion end
    run.configure(0x2121)
    run.write(ADDRESS_DETECT, EDGE_THRESHOLD)
    symbol += 14
    run.occasion(symbol)
    symbol += 14
    run.occasion(symbol, settle=False)
    run.sync()
    run.wait(6700)
    run.core_reset()
    run.read(ADDRESS_ID, first=True)
    run.read(ADDRESS_STATUS)
    run.read(ADDRESS_SLOTS)

    # Traffic from the reset state
    run.configure(0x2121)
    run.write(ADDRESS_DETECT, EDGE_THRESHOLD)
    last = acquire(run, symbol + 14)
    require(nonzero(run.symbol(last + 5)), "fading: final symbol is zero")
    run.sync()
    run.lane_readback()
    run.slot_readback()
    run.finish()
    return run


def abandoned_ready():
    run = Run("abandoned_ready", train_channel(seed=12))
    run.configure(0x0303)
    last = acquire(run)
    run.symbol(last + 5)
    run.sync()

    # A complete occasion leaves a ready bank that no start takes. The next
    # occasion is abandoned with its first link complete and still in the
    # transform, and the one after it leaves that link out of its mask.
    run.occasion(last + 14)
    run.occasion(last + 28, count=ESTIMATES + 160)
    run.sync()
    run.write(ADDRESS_LINK_EN, 0x0302)
    run.occasion(last + 42, count=200)
    run.sync()
    run.wait(14000)
    run.read(ADDRESS_STATUS)

    # The per-link writes go to the history only, so the complete
    # occasion's bank is still ready and this start swaps it in
    run.symbol(last + 47)
    run.sync()
    run.lane_readback(range(LANES), range(2))
    run.slot_readback()
    run.write(ADDRESS_LINK_EN, 0x0303)
    run.occasion(last + 56)
    run.symbol(last + 61)
    run.sync()
    run.lane_readback(range(LANES), range(2))
    run.finish()
    return run


# ----------------------------------------------------------------------
# Abandoned occasions
# ----------------------------------------------------------------------

# Cycles from the end of an occasion's estimates, first link complete and
# 160 estimates of the second sent, to the next dmrs_first, as the bench
# drives it. They place the abandon against the readout of that first
# link, which starts about 5,070 cycles after those estimates end.
MID_READOUT_WAIT = 5300
LAST_WORD_WAIT = 5589


def ready_bank(run):
    """Tracked lanes, a symbol, and a complete occasion whose bank no start takes."""
    last = acquire(run)
    run.symbol(last + 5)
    run.sync()
    run.occasion(last + 14)
    return last


def start_then_complete(run, last, enable, ready):
    """A start after the abandon, then a complete occasion and a start that swaps banks."""
    run.sync()
    run.wait(14000)
    require(run.read(ADDRESS_STATUS) & 0x4, "%s: occasion_abandoned not set" % run.name)
    require(run.model.bank_ready == ready, "%s: the bank is %sready before the start" % (run.name, "not " if ready else ""))
    run.symbol(last + 47)
    run.sync()
    run.lane_readback(range(LANES), range(2))
    run.slot_readback()
    run.write(ADDRESS_LINK_EN, enable)
    run.occasion(last + 56)
    run.symbol(last + 61)
    run.sync()
    run.lane_readback(range(LANES), range(2))
    run.finish()
    return run


def abandoned_idle():
    run = Run("abandoned_idle", train_channel(seed=13))
    run.configure(0x0303)
    last = ready_bank(run)

    # Abandon with no link in the transform: the occasion sends part of its
    # first link only, and the next one leaves that link out of its mask.
    # No per-link write is made, so the bank stays ready and the start
    # swaps banks.
    run.occasion(last + 28, count=200)
    run.sync()
    run.write(ADDRESS_LINK_EN, 0x0302)
    run.occasion(last + 35, count=300)
    run.sync()
    run.wait(14000)
    require(run.model.bank_ready, "abandoned_idle: the bank is not ready")
    run.symbol(last + 40)
    run.sync()
    run.lane_readback(range(LANES), range(2))

    # A second abandon, also with no link in the transform, whose first
    # link was read out long before it. The start above took the bank, so
    # none is ready, and the next occasion reads out only link 1.
    run.write(ADDRESS_LINK_EN, 0x0303)
    run.occasion(last + 42, count=ESTIMATES + 160)
    run.sync()
    run.wait(12000)
    run.write(ADDRESS_LINK_EN, 0x0302)
    run.occasion(last + 44, count=200)
    return start_then_complete(run, last, 0x0303, False)


def abandoned_readout():
    run = Run("abandoned_readout", train_channel(seed=14))
    run.configure(0x0303)
    last = ready_bank(run)

    # Abandon while the first link is being read out, by an occasion that
    # leaves that link out of its mask. The complete occasion's bank stays
    # ready, and the start after the abandon swaps it in.
    run.occasion(last + 28, count=ESTIMATES + 160)
    run.sync()
    run.wait(MID_READOUT_WAIT)
    run.write(ADDRESS_LINK_EN, 0x0302)
    run.occasion(last + 42, count=200)
    return start_then_complete(run, last, 0x0303, True)


def abandoned_last_word():
    run = Run("abandoned_last_word", train_channel(seed=15))
    run.configure(0x0303)
    last = ready_bank(run)

    # Abandon timed so that the first link's last word reaches the tracker
    # in the cycle after the abandon, when no occasion is open, with the
    # link in both masks
    run.occasion(last + 28, count=ESTIMATES + 160)
    run.sync()
    run.wait(LAST_WORD_WAIT)
    run.occasion(last + 42, count=200)
    return start_then_complete(run, last, 0x0303, True)


def abandoned_pending():
    run = Run("abandoned_pending", train_channel(seed=16))
    run.configure(0x0303)
    last = acquire(run)
    run.symbol(last + 5)
    run.sync()

    # The second occasion starts right after the first one's estimates, so
    # the tracker holds its start until the first one has ended. It is
    # abandoned while held, with its first link in the transform, by an
    # occasion that leaves that link out of its mask.
    run.occasion(last + 14, settle=False)
    run.occasion(last + 28, count=ESTIMATES + 160)
    run.sync()
    run.write(ADDRESS_LINK_EN, 0x0302)
    run.occasion(last + 42, count=200)
    return start_then_complete(run, last, 0x0303, True)


# ----------------------------------------------------------------------
# Detector passes and slot merge
# ----------------------------------------------------------------------

# Three equal taps half a bin off, whose sidelobes 4 and 5 bins out fill the
# first pass's survivors, and three taps about 21 dB down and at least 128
# bins from them, whose own sidelobes clear the first three's bound there
# and fill the second pass. Each row is delay, loss in dB and phase in turns.
SIDELOBE_LAYOUT = (
    (0.5, 0.0, 0.0), (20.5, 0.0, 0.3), (40.5, 0.3, 0.6),
    (180.5, 20.5, 0.1), (220.5, 21.0, 0.7), (260.5, 21.5, 0.4),
)
SIDELOBE_AMPLITUDE = 9000
SIDELOBE_THRESHOLD = 0x40
CLOSE_THRESHOLD = 0x40000
CLOSE_LOOP = 0x00082002


def sidelobe_channel():
    taps = [Tap(delay, 0, [SIDELOBE_AMPLITUDE * 10 ** (-loss / 20) * np.exp(2j * math.pi * turn)] * LINKS)
            for delay, loss, turn in SIDELOBE_LAYOUT]
    return Channel(taps)


def passes():
    run = Run("passes", sidelobe_channel())
    run.configure(0x0101)
    run.write(ADDRESS_DETECT, SIDELOBE_THRESHOLD)

    # Every list of this channel takes three passes. The second occasion
    # admits the first list, and the third tracks more taps than lanes.
    symbol = 0
    run.occasion(symbol)
    require(run.model.trace["passes"] >= 3, "passes: the list took %d passes" % run.model.trace["passes"])
    for _ in range(2):
        symbol += 14
        run.occasion(symbol)
        run.slot_readback()
    require(run.model.slot_state.count(TRACK) > LANES, "passes: not more TRACK slots than lanes")
    require(nonzero(run.symbol(symbol + 5)), "passes: symbol is zero")
    run.sync()
    run.lane_readback()

    # Two taps two bins apart. The delay loop, widened to half a bin, moves
    # their slots to within one bin, the weaker is merged, admitted again
    # and merged again.
    run.core_reset()
    run.read(ADDRESS_ID, first=True)
    closing = Channel([Tap(100.0, 0, link_gains(5000, 1)), Tap(102.0, 0, link_gains(4000, 2))])
    run.configure(0x0101)
    run.write(ADDRESS_DETECT, CLOSE_THRESHOLD)
    run.write(ADDRESS_LOOP, CLOSE_LOOP)
    merged = 0
    for index in range(6):
        symbol = 100 + 14 * index
        run.occasion(symbol, estimates=closing.estimates(symbol, (0,)))
        merged += len(run.model.trace["merged"])
        run.slot_readback()
    require(merged >= 2, "passes: %d merges" % merged)
    require(nonzero(run.symbol(symbol + 5)), "passes: symbol after the merges is zero")
    run.sync()
    run.lane_readback()
    run.finish()
    return run


# A strong tap far from the closing pair ranks first, so the merge is made
# by the second slot in order of W and the weaker one is taken third
FAR_DELAY, FAR_AMPLITUDE = 200.0, 7000


def ranked_merge():
    run = Run("ranked_merge", Channel([Tap(100.0, 0, link_gains(5000, 1)), Tap(102.0, 0, link_gains(4000, 2)),
                                       Tap(FAR_DELAY, 0, link_gains(FAR_AMPLITUDE, 3))]))
    run.configure(0x0101)
    run.write(ADDRESS_DETECT, CLOSE_THRESHOLD)
    run.write(ADDRESS_LOOP, CLOSE_LOOP)
    late_merges = 0
    for index in range(4):
        symbol = 100 + 14 * index
        run.occasion(symbol, estimates=run.channel.estimates(symbol, (0,)))
        run.slot_readback()
        level = run.model.trace["gain_level"]
        strongest = max(range(SLOTS), key=lambda slot: (level[slot], -slot))
        for slot in run.model.trace["merged"]:
            if bin_distance(run.model.slot_bin(slot), run.model.slot_bin(strongest)) > 1:
                late_merges += 1
    require(late_merges >= 1, "ranked_merge: no merge away from the strongest slot")
    require(nonzero(run.symbol(symbol + 5)), "ranked_merge: symbol after the merge is zero")
    run.sync()
    run.lane_readback()
    run.finish()
    return run


# ----------------------------------------------------------------------
# Chained runs
# ----------------------------------------------------------------------

def chain(name, parts):
    """Runs one after another as one bench run, each after a core reset."""
    run = parts[0]
    run.name = name
    for part in parts[1:]:
        require(run.program[-1] == OPCODE_END << 24, "%s: a part does not end" % name)
        run.program.pop()
        run.core_reset()
        run.read(ADDRESS_ID, first=True)
        run.program.extend(part.program)
        run.estimates.extend(part.estimates)
        run.expected.extend(part.expected)
        run.symbols.extend(part.symbols)
    return run


# The bench takes twelve runs at most, so the detector passes and the
# ranked merge follow the slots run and the abandoned occasions make one run
def slots_and_passes():
    return chain("slots", [slots(), passes(), ranked_merge()])


# Estimates sent of a link before the next dmrs_first cuts it: one and two
# after the estimates that complete points 256, 512 and 768, whose merges
# into word 0 are then in flight
MERGE_CUTS = (514, 515, 1026, 1027, 1538, 1539)


def abandoned_merge():
    run = Run("abandoned_merge", train_channel(seed=17))
    run.configure(0x0101)
    last = acquire(run)
    run.symbol(last + 5)
    run.sync()

    # Each cut link's buffer takes the next occasion's link, whose gains
    # and coefficients must not see the cut link's points
    symbol = last + 14
    for count in MERGE_CUTS:
        run.occasion(symbol, count=count)
        run.occasion(symbol + 14)
        run.symbol(symbol + 19)
        run.sync()
        run.lane_readback(range(LANES), range(1))
        symbol += 28
    run.read(ADDRESS_STATUS)
    run.finish()
    return run


# One static tap a quarter of a bin off, so that the delay loop moves its
# slot by the occasion's delay step each time, one way or the other
HELD_CHANNEL_TAP = (100.25, 5500)
HELD_DELAY_STEPS = (4, 17, 40)


def held_start():
    delay, amplitude = HELD_CHANNEL_TAP
    run = Run("held_start", Channel([Tap(delay, 0, link_gains(amplitude, 9))]))
    run.configure(0x0101)
    last = acquire(run)
    require(run.model.slot_state.count(TRACK) == 1, "held_start: not one TRACK slot")
    run.slot_readback()

    # A, B and C at one estimate a cycle, each as soon as dmrs_ready
    # allows. B's start is held while A is in the transform, and C's
    # dmrs_first comes while it is still held. Each LOOP write comes after
    # the dmrs_first before it and takes effect at the next one.
    delays = []
    for index, step in enumerate(HELD_DELAY_STEPS):
        run.write(ADDRESS_LOOP, 0x00080002 | (step << 8))
        run.occasion(last + 14 * (index + 1), settle=False)
        delays.append(run.model.slot_delay[run.model.slot_state.index(TRACK)])
        if index == 1:
            run.sync()
    require(len(set(delays)) == 3, "held_start: an occasion leaves the slot's delay where it was")
    run.sync()
    run.wait(3 * LINK_CYCLES + 2 * END_CYCLES)
    run.slot_readback()
    run.write(ADDRESS_LOOP, 0x00080402)
    require(nonzero(run.symbol(last + 47)), "held_start: symbol is zero")
    run.sync()
    run.lane_readback(range(LANES), range(1))
    run.finish()
    return run


def abandoned():
    return chain("abandoned", [abandoned_ready(), abandoned_idle(), abandoned_readout(),
                               abandoned_last_word(), abandoned_pending(), abandoned_merge(), held_start()])


RUNS = {
    "workload": workload,
    "backpressure": backpressure,
    "partial": partial,
    "idle": idle,
    "core_reset": core_reset,
    "reg_reset": reg_reset,
    "registers": registers_and_handshake,
    "saturation": saturation,
    "restart": restart,
    "slots": slots_and_passes,
    "fading": fading,
    "abandoned": abandoned,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench runs")
    parser.add_argument("--output", default=os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases"))
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    arguments = parser.parse_args()
    for name in arguments.runs:
        run = RUNS[name]()
        run.save(arguments.output)
        occasions = sum(1 for value in run.program if value >> 24 == OPCODE_OCCASION)
        print("%-19s %6d program words  %6d estimates  %6d coefficients  %d symbols" % (
            name, len(run.program), len(run.estimates), len(run.expected), len(run.symbols)))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# make_cases.py    Bench runs for abandoned occasions
# ----------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.channel import train_channel
from model.make_cases import LANES, Run, acquire, require
from model.muscovite import ADDRESS_LINK_EN, ADDRESS_STATUS, ESTIMATES

# Cycles from the end of an occasion's estimates, first link complete and
# 160 estimates of the second sent, to the next dmrs_first, as the bench
# drives it. They place the abandon against the readout of that first
# link, which starts about 5,070 cycles after those estimates end.
MID_READOUT_WAIT = 5300
LAST_WORD_WAIT = 5589


# ----------------------------------------------------------------------
# Shared steps
# ----------------------------------------------------------------------

def ready_bank(run):
    """Tracked lanes, a symbol, and a complete occasion whose bank no start takes."""
    last = acquire(run)
    run.symbol(last + 5)
    run.sync()
    run.occasion(last + 14)
    return last


def no_swap_then_complete(run, last, enable):
    """A start that must not swap banks, then a complete occasion and a start that does."""
    run.sync()
    run.wait(14000)
    require(run.read(ADDRESS_STATUS) & 0x4, "%s: occasion_abandoned not set" % run.name)
    require(not run.model.bank_ready, "%s: the bank is ready before the start" % run.name)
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


# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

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
    # link was read out long before it. That link's writes keep the bank
    # from being ready, and the next occasion reads out only link 1.
    run.write(ADDRESS_LINK_EN, 0x0303)
    run.occasion(last + 42, count=ESTIMATES + 160)
    run.sync()
    run.wait(12000)
    run.write(ADDRESS_LINK_EN, 0x0302)
    run.occasion(last + 44, count=200)
    return no_swap_then_complete(run, last, 0x0303)


def abandoned_readout():
    run = Run("abandoned_readout", train_channel(seed=14))
    run.configure(0x0303)
    last = ready_bank(run)

    # Abandon while the first link is being read out, by an occasion that
    # leaves that link out of its mask
    run.occasion(last + 28, count=ESTIMATES + 160)
    run.sync()
    run.wait(MID_READOUT_WAIT)
    run.write(ADDRESS_LINK_EN, 0x0302)
    run.occasion(last + 42, count=200)
    return no_swap_then_complete(run, last, 0x0303)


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
    return no_swap_then_complete(run, last, 0x0303)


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
    return no_swap_then_complete(run, last, 0x0303)


RUNS = {
    "abandoned_idle": abandoned_idle,
    "abandoned_readout": abandoned_readout,
    "abandoned_last_word": abandoned_last_word,
    "abandoned_pending": abandoned_pending,
}


def main():
    parser = argparse.ArgumentParser(description="Write the bench runs for abandoned occasions")
    parser.add_argument("--output", required=True)
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    arguments = parser.parse_args()
    for name in arguments.runs:
        RUNS[name]().save(arguments.output)
        print("%s written" % name)


if __name__ == "__main__":
    main()

# ----------------------------------------------------------------------
# dump.py    Intermediate values of the model in hex
# ----------------------------------------------------------------------

import argparse
import os
import sys

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.channel import train_channel
from model.make_cases import Run
from model.muscovite import SLOTS

ITEMS = ("points", "transform", "profile", "peaks", "captures", "gains", "slots", "bank", "coefficients")
STATE_NAMES = ("IDLE", "NEW", "ACQUIRE", "TRACK")


def hex16(value):
    return "%04x" % (value & 0xFFFF)


def hex14(value):
    return "%04x" % (value & 0x3FFF)


def pair16(pair):
    return "%s %s" % (hex16(pair[0]), hex16(pair[1]))


def pair14(pair):
    return "%s %s" % (hex14(pair[0]), hex14(pair[1]))


def main():
    parser = argparse.ArgumentParser(description="Print intermediate values of the last occasion in hex")
    parser.add_argument("item", choices=ITEMS)
    parser.add_argument("--seed", type=int, default=1, help="seed of the train channel")
    parser.add_argument("--occasions", type=int, default=3, help="occasions to run, 14 symbols apart")
    parser.add_argument("--links", type=lambda text: int(text, 0), default=0xFFFF, help="LINK_EN value")
    parser.add_argument("--link", type=int, default=0, help="position of the link within the occasion")
    parser.add_argument("--count", type=int, default=16, help="coefficients to print")
    arguments = parser.parse_args()

    run = Run("dump", train_channel(seed=arguments.seed))
    run.configure(arguments.links)
    for index in range(arguments.occasions):
        run.occasion(14 * index)
    model = run.model
    trace = model.trace
    last_symbol = 14 * (arguments.occasions - 1)

    if arguments.item == "points":
        for index, point in enumerate(trace["points"][arguments.link]):
            print("%03x  %s" % (index, pair16(point)))
    elif arguments.item == "transform":
        print("// saturated %d" % trace["saturated"][arguments.link])
        for index, value in enumerate(trace["bins"][arguments.link]):
            print("%03x  %s" % (index, pair16(value)))
    elif arguments.item == "profile":
        for index, value in enumerate(trace["profile"]):
            print("%03x  %08x" % (index, int(value)))
    elif arguments.item == "peaks":
        print("// admitted at the start of this occasion (slot, bin): %s" % trace["admitted"])
        for bin_index, power in trace["peaks"]:
            print("%03x  %08x" % (bin_index, power))
    elif arguments.item == "captures":
        for position, captures in enumerate(trace["captures"]):
            for slot, (centre, early, late) in sorted(captures.items()):
                print("link %d slot %d  M0 %s  M- %s  M+ %s" % (
                    trace["links"][position], slot, pair16(centre), pair16(early), pair16(late)))
    elif arguments.item == "gains":
        for position, gains in enumerate(trace["gains"]):
            for slot, gain in sorted(gains.items()):
                print("link %d slot %d  G %s  written %s" % (
                    trace["links"][position], slot, pair14(gain["measured"]), pair14(gain["written"])))
    elif arguments.item == "slots":
        print("// gap %s restart %d  D %x %x  F %s %s" % (
            trace["gap"], trace["restart"], trace["doppler_error"][0] & 0xFFFFFFFFFF,
            trace["doppler_error"][1] & 0xFFFFFFFFFF, hex16(model.doppler[0]), hex16(model.doppler[1])))
        for slot in range(SLOTS):
            print("slot %d  %-7s cluster %d  d %s  A %08x  E %09x" % (
                slot, STATE_NAMES[model.slot_state[slot]], model.slot_cluster[slot], hex16(model.slot_delay[slot]),
                trace["level"][slot], trace["delay_error"][slot] & 0xFFFFFFFFF))
    elif arguments.item == "bank":
        print("// active %d  ready %d" % (model.active, model.bank_ready))
        for number, bank in enumerate(model.banks):
            for lane in range(model.lanes):
                gains = " ".join(pair14(gain) for gain in bank.gains[lane])
                print("bank %d lane %d  valid %d cluster %d d %s F %s ref %02x  %s" % (
                    number, lane, bank.valid[lane], bank.cluster[lane], hex16(bank.delay[lane]),
                    hex16(bank.doppler[lane]), bank.reference[lane], gains))
    elif arguments.item == "coefficients":
        coefficients = model.start((last_symbol + 5) & 0xFF)
        for index, pair in enumerate(coefficients[: arguments.count]):
            print("%04x  %s" % (index, pair16(pair)))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# mutate.py    Mutant RTL from one substituted line
# ----------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Sign-off's survivors on the frozen RTL, and a non-equivalent mutant of
# each design for the failing runs
MUTANTS = {
    "100": {
        "source":   "rtl/dmrs_loader.v",
        "module":   "dmrs_loader",
        "original": "wire       active_next     = first_taken ? (mask != 8'd0) :",
        "mutant":   "wire       active_next     = first_taken ? 1'b1 :",
    },
    "100_bad": {
        "source":   "rtl/dmrs_loader.v",
        "module":   "dmrs_loader",
        "original": "wire       active_next     = first_taken ? (mask != 8'd0) :",
        "mutant":   "wire       active_next     = first_taken ? 1'b0 :",
    },
    "105": {
        "source":   "rtl/tap_detector.v",
        "module":   "tap_detector",
        "original": "assign read_request = searching & ~step[0] & (step <= LAST_READ);",
        "mutant":   "assign read_request = searching & ~1'b0 & (step <= LAST_READ);",
    },
    "105_bad": {
        "source":   "rtl/tap_detector.v",
        "module":   "tap_detector",
        "original": "assign read_request = searching & ~step[0] & (step <= LAST_READ);",
        "mutant":   "assign read_request = searching & ~1'b1 & (step <= LAST_READ);",
    },
    "26": {
        "source":   "rtl/tap_tracker.v",
        "module":   "tap_tracker",
        "original": "measured_i <= 14'd0;",
        "mutant":   "measured_i <= 14'd2;",
    },
    "26_bad": {
        "source":   "rtl/tap_tracker.v",
        "module":   "tap_tracker",
        "original": "doppler_zero <= 16'd0;",
        "mutant":   "doppler_zero <= 16'd2;",
    },
}


def fail(message):
    print(f"mutate.py: {message}", file=sys.stderr)
    sys.exit(1)


def only_match(lines, test, what, source):
    found = [number for number, line in enumerate(lines) if test(line)]
    if len(found) != 1:
        fail(f"{what} found {len(found)} times in {source}, expected exactly once")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description="Write a mutant copy of one RTL module")
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("output", type=pathlib.Path)
    arguments = parser.parse_args()

    entry = MUTANTS[arguments.mutant]
    source = ROOT / entry["source"]
    lines = source.read_text().splitlines(keepends=True)

    # Mutated line, matched whole apart from its indent
    target = only_match(lines, lambda line: line.strip() == entry["original"],
                        repr(entry["original"]), entry["source"])
    indent = lines[target][:len(lines[target]) - len(lines[target].lstrip())]
    lines[target] = indent + entry["mutant"] + "\n"

    # Module renamed, so that both versions can be read together
    header = re.compile(r"^\s*module\s+" + re.escape(entry["module"]) + r"\b")
    declaration = only_match(lines, header.match, f"module {entry['module']}", entry["source"])
    lines[declaration] = header.sub(lambda found: found.group(0) + "_mutant", lines[declaration], count=1)

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("".join(lines))
    print(f"mutant {arguments.mutant}: {entry['source']}:{target + 1}: {entry['original']} -> {entry['mutant']}")


if __name__ == "__main__":
    main()

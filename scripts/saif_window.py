#!/usr/bin/env python3
# ----------------------------------------------------------------------
# saif_window.py    Cut a simulator SAIF to its traced window
# ----------------------------------------------------------------------

import argparse
import re
import sys

# Tracing starts at the window, but the simulator counts the time before
# it as low time and keeps the absolute end as the duration. Both are
# taken back to the window so that toggle rates are per window time.
DURATION = re.compile(r"^\(DURATION (\d+)\)\s*$")
LOW_TIME = re.compile(r"\(T0 (\d+)\)")
TIMESCALE = re.compile(r"^\(TIMESCALE\s*1\s*ps\)\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--from-ps", type=int, required=True)
    parser.add_argument("--to-ps", type=int, required=True)
    arguments = parser.parse_args()

    start = arguments.from_ps
    end = arguments.to_ps
    if end <= start:
        raise ValueError("empty window %d to %d ps" % (start, end))

    entries = 0
    seen_duration = False
    seen_timescale = False
    with open(arguments.source) as source, open(arguments.target, "w") as target:
        for line in source:
            if TIMESCALE.match(line):
                seen_timescale = True
            match = DURATION.match(line)
            if match:
                if int(match.group(1)) != end:
                    raise ValueError("duration %s ps is not the window end %d ps" % (match.group(1), end))
                line = "(DURATION %d)\n" % (end - start)
                seen_duration = True
            elif "(T0 " in line:
                low = int(LOW_TIME.search(line).group(1)) - start
                if low < 0:
                    raise ValueError("low time before the window start in '%s'" % line.strip())
                line = LOW_TIME.sub("(T0 %d)" % low, line)
                entries += 1
            target.write(line)
    if not seen_timescale or not seen_duration or entries == 0:
        raise ValueError("%s is not a complete SAIF in ps" % arguments.source)
    print("saif_window: %d entries, window %.3f ns" % (entries, (end - start) / 1000.0))


if __name__ == "__main__":
    try:
        main()
    except (ValueError, OSError, AttributeError) as error:
        print("saif_window: %s" % error, file=sys.stderr)
        sys.exit(1)

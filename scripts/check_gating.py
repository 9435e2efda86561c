#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_gating.py    Share of flops behind a clock gate
# ----------------------------------------------------------------------

import argparse
import collections
import re
import sys

LIMIT_PCT = 90.0

FLOP     = re.compile(r"^(DFF|SDF|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
GATE     = re.compile(r"^ICGx\w*_ASAP7_75t_\w+$")
PASSING  = re.compile(r"^(BUF|INV|CKINV|HB)\w*_ASAP7_75t_\w+$")
OUTPUTS  = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.replace(" ", "")


CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s*(?:\[\d+\])?|[^()]*?)\s*\)")
INSTANCE   = re.compile(r"^(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", re.S)
DECLARED   = ("wire", "input", "output", "inout", "reg", "supply0", "supply1", "tri")


def statements(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    # Escaped names end at white space, which must survive the split
    for statement in text.split(";"):
        yield statement.strip()


def read_netlist(path, top):
    inputs = set()
    aliases = {}
    drivers = {}
    cells = {}
    module = None
    for statement in statements(path):
        if not statement:
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if module == top:
                break
            module = None
            if not statement:
                continue
        if statement.startswith("module"):
            module = statement.split()[1].split("(")[0]
            continue
        if module != top:
            continue
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword == "input":
            declaration = words[1]
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declaration)
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                for name in width.group(3).split(","):
                    for bit in range(min(high, low), max(high, low) + 1):
                        inputs.add("%s[%d]" % (net_name(name), bit))
            else:
                for name in declaration.split(","):
                    inputs.add(net_name(name))
            continue
        if keyword in DECLARED:
            continue
        if keyword == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not match:
                raise NetlistError("cannot read '%s'" % statement[:80])
            aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError("cannot read '%s'" % statement[:80])
        cell, instance, body = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin, net in CONNECTION.findall(body):
            pins[pin] = net_name(net)
        cells[instance] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS and net and not net.startswith("{"):
                if net in drivers:
                    raise NetlistError("net %s has two drivers" % net)
                drivers[net] = (instance, pin)
    if module is None and not cells:
        raise NetlistError("module %s not found" % top)
    return inputs, aliases, drivers, cells


# ----------------------------------------------------------------------
# Clock tracing
# ----------------------------------------------------------------------

def trace(net, inputs, aliases, drivers, cells):
    seen = set()
    while True:
        if net in seen:
            return "loop", net
        seen.add(net)
        if net in inputs:
            return "port", net
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            return "undriven", net
        instance, pin = drivers[net]
        cell, pins = cells[instance]
        if GATE.match(cell):
            # A gate whose enable is tied high stops nothing
            if tied_high(pins.get("ENA", ""), aliases, drivers, cells):
                return "open gate", instance
            return "gate", instance
        if PASSING.match(cell) and "A" in pins:
            net = pins["A"]
            continue
        return "logic", "%s (%s)" % (instance, cell)


def tied_high(net, aliases, drivers, cells):
    while net in aliases:
        net = aliases[net]
    if net in ("1'b1", "1'h1"):
        return True
    if net in drivers:
        cell = cells[drivers[net][0]][0]
        return cell.startswith("TIEHI")
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="muscovite")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    arguments = parser.parse_args()

    inputs, aliases, drivers, cells = read_netlist(arguments.netlist, arguments.top)

    totals = collections.Counter()
    ports = collections.Counter()
    ungated = collections.Counter()
    unresolved = []
    for instance, (cell, pins) in cells.items():
        if not FLOP.match(cell):
            continue
        if "CLK" not in pins or not pins["CLK"]:
            unresolved.append("%s has no clock connection" % instance)
            continue
        kind, where = trace(pins["CLK"], inputs, aliases, drivers, cells)
        totals[kind] += 1
        if kind in ("port", "open gate"):
            ports[where if kind == "port" else "an open gate"] += 1
            ungated[instance.split(".")[0]] += 1
        elif kind != "gate":
            unresolved.append("%s clock ends at %s %s" % (instance, kind, where))

    flops = sum(totals.values())
    print("netlist %s" % arguments.netlist)
    print("flops %d, behind a gate %d, on a clock port %d, behind an open gate %d"
          % (flops, totals["gate"], totals["port"], totals["open gate"]))
    for port, count in sorted(ports.items()):
        print("  ungated on %-12s %d" % (port, count))
    for unit, count in ungated.most_common():
        print("  ungated in %-28s %d" % (unit, count))
    for line in unresolved[:20]:
        print("  unresolved: %s" % line)

    if flops == 0:
        print("FIGURE clock_gated_pct n/a")
        print("FAIL")
        print("check_gating: no flops found", file=sys.stderr)
        return 1
    share = 100.0 * totals["gate"] / flops
    print("FIGURE clock_gated_pct %.2f" % share)
    if unresolved:
        print("FAIL")
        print("check_gating: %d flops with a clock that reaches neither a gate nor a port" % len(unresolved),
              file=sys.stderr)
        return 1
    if share < arguments.limit:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        print("FIGURE clock_gated_pct n/a")
        print("FAIL")
        print("check_gating: %s" % error, file=sys.stderr)
        sys.exit(1)

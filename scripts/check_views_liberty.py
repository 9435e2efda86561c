#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_views_liberty.py    Liberty port arcs against the block's own timing
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

SIGNOFF_CORNERS = {"slow": "SS", "fast": "FF"}
LIMIT_PS = 5.0

# An output pin of at least this capacitance (fF) carries a port wire
WIRE_FF = 1.0

# Reasons a Liberty figure or a slack can differ, by code
REASONS = {
    "P": "the view was not timed with this SPEF: its clock insertion differs from the STA's (see above)",
    "D": "write_timing_model leaves out the SDC derates (0.95/1.05, 0.90/1.10 on the SRAMs)",
    "N": "asynchronous pin under set_max_delay -ignore_clock_latency; the Liberty turns the bound into a setup "
         "arc against the clock, so the figures do not compare",
    "M": "the Liberty has one clock-to-output table, made from the latest arrival, which the top also uses for hold",
    "R": "sign-off drives every input, clk_core and clk_reg too, through the set_driving_cell of the function SDC, "
         "which the model SDC leaves out",
    "W": "the Liberty's load tables lump the port net's own capacitance (the pin's capacitance) at its driver, "
         "while the block's STA puts the load behind the net's resistance, so the Liberty reads early",
    "?": "not explained by the causes above",
    "*": "sign-off's worst path to that endpoint starts at another pin, so its slack is a bound only",
}


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_][\w.\[\]]*|-?[\d.]+(?:[eE][-+]?\d+)?|[{}():;,]|\\\n')


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return [token for token in TOKEN.findall(text) if token != "\\\n"]


def parse_group(tokens, at):
    """Statements up to the closing brace, as (name, arguments, body or value)."""
    statements = []
    while at < len(tokens) and tokens[at] != "}":
        name = tokens[at]
        at += 1
        if tokens[at] == ":":
            value = []
            at += 1
            while tokens[at] != ";":
                value.append(tokens[at])
                at += 1
            statements.append((name, None, " ".join(value).strip('"')))
            at += 1
        elif tokens[at] == "(":
            arguments = []
            at += 1
            while tokens[at] != ")":
                if tokens[at] != ",":
                    arguments.append(tokens[at].strip('"'))
                at += 1
            at += 1
            if at < len(tokens) and tokens[at] == "{":
                body, at = parse_group(tokens, at + 1)
                if at >= len(tokens):
                    raise Unreadable("the file ends inside %s(%s)" % (name, ", ".join(arguments)))
                statements.append((name, arguments, body))
                at += 1
            else:
                statements.append((name, arguments, None))
                if at < len(tokens) and tokens[at] == ";":
                    at += 1
        else:
            raise Unreadable("unexpected '%s' after '%s'" % (tokens[at], name))
    return statements, at


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.replace(",", " ").split()]


def table_value(body, kind, load):
    """A delay table at the given load, interpolated linearly."""
    for name, arguments, table in body:
        if name != kind:
            continue
        index, values = None, None
        for entry, entry_arguments, _ in table:
            if entry == "index_1":
                index = numbers(entry_arguments)
            elif entry == "values":
                values = numbers(entry_arguments)
        if values is None:
            raise Unreadable("%s without values" % kind)
        if index is None:
            return values[0]
        for low in range(len(index) - 1):
            if load <= index[low + 1] or low == len(index) - 2:
                share = (load - index[low]) / (index[low + 1] - index[low])
                return values[low] + share * (values[low + 1] - values[low])
    return None


def read_liberty(path, load):
    """Arcs by pin: {pin: [(related pin, timing type, {edge: value})]}, and
    each pin's capacitance. A delay table is read at the load plus the
    pin's own capacitance, which the timer at the level above adds."""
    try:
        with open(path) as handle:
            tokens = tokens_of(handle.read())
        library, _ = parse_group(tokens, 0)
    except IndexError:
        raise Unreadable("%s: the file ends inside a group" % path)
    except (OSError, ValueError, Unreadable) as error:
        raise Unreadable("%s: %s" % (path, error))
    cells = [body for name, _, body in library[0][2] if name == "cell"] if library else []
    if len(cells) != 1:
        raise Unreadable("%s: %d cells, one expected" % (path, len(cells)))

    arcs = {}
    capacitances = {}

    def visit(statements):
        for name, arguments, body in statements:
            if name == "bus":
                visit(body)
            elif name == "pin":
                pin_arcs = arcs.setdefault(arguments[0], [])
                capacitance = [float(value) for entry, _, value in body if entry == "capacitance"]
                capacitances[arguments[0]] = capacitance[0] if capacitance else 0.0
                for entry, _, timing in body:
                    if entry != "timing":
                        continue
                    fields = {key: value for key, _, value in timing if isinstance(value, str)}
                    kind = fields.get("timing_type", "combinational")
                    values = {}
                    for edge in ("rise", "fall"):
                        if kind.startswith(("setup", "hold")):
                            value = table_value(timing, edge + "_constraint", load)
                        else:
                            value = table_value(timing, "cell_" + edge, load + capacitances[arguments[0]])
                        if value is not None:
                            values[edge] = value
                    pin_arcs.append((fields.get("related_pin", ""), kind, values))

    try:
        visit(cells[0])
    except (ValueError, ZeroDivisionError, Unreadable) as error:
        raise Unreadable("%s: %s" % (path, error))
    return arcs, capacitances


# ----------------------------------------------------------------------
# Timing of the final database and of sign-off
# ----------------------------------------------------------------------

def read_ports(path):
    """Port figures of one STA session, by derate flavour."""
    figures = {"derated": {}, "underated": {}}
    latency = {"derated": {}, "underated": {}}
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(str(error))
    with handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "latency":
                _, tag, clock, early, late, early_memory, late_memory = fields
                latency[tag][clock] = (float(early), float(late), early_memory == "1" or late_memory == "1")
                continue
            if fields[0] == "input":
                _, tag, port, side, clock, path_delay, data, clock_delay, margin, slack, memory, endpoint = fields
                data, clock_delay, margin = float(data), float(clock_delay), float(margin)
                if path_delay == "1":
                    arc = "bound"
                    value = data + margin
                elif side == "max":
                    arc = "setup"
                    value = data - clock_delay + margin
                else:
                    arc = "hold"
                    value = clock_delay - data + margin
            elif fields[0] == "output":
                _, tag, port, side, clock, arrival, slack, memory = fields
                endpoint = port
                arc = "output " + side
                value = float(arrival)
            else:
                continue
            key = (port, arc, clock)
            worst = min if arc == "output min" else max
            old = figures[tag].get(key)
            slack = float(slack)
            through = memory == "1"
            if old is None:
                figures[tag][key] = (value, slack, through, endpoint)
            else:
                figures[tag][key] = (worst(old[0], value), min(old[1], slack), old[2] or through,
                                     endpoint if slack < old[1] else old[3])
    if not figures["derated"]:
        raise Unreadable("%s holds no port path" % path)
    return figures, latency


def read_signoff(path):
    """Sign-off's worst slack at each endpoint and side, in ps, with its startpoint."""
    worst = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(str(error))
    with handle:
        for line in handle:
            if line.startswith("slack\t"):
                _, side, _, _, slack, endpoint, startpoint = line.rstrip("\n").split("\t")[:7]
                worst[(endpoint, side)] = (1000.0 * float(slack), startpoint)
    if not worst:
        raise Unreadable("%s holds no slack" % path)
    return worst


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

LIBERTY_TYPES = {"setup": "setup_rising", "bound": "setup_rising", "hold": "hold_rising",
                 "output max": "rising_edge", "output min": "rising_edge"}
ARC_NAMES = {"setup": "setup", "hold": "hold", "bound": "setup bound",
             "output max": "clock-out max", "output min": "clock-out min"}


def bus_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def liberty_value(arcs, port, arc, clock):
    found = [values for related, kind, values in arcs.get(port, [])
             if related == clock and kind == LIBERTY_TYPES[arc] and values]
    if not found:
        return None
    every = [value for values in found for value in values.values()]
    return min(every) if arc == "output min" else max(every)


def compare(arcs, capacitances, figures, signoff, driving_cell, other_parasitics):
    """Rows of the table by port group, and the arcs that are missing."""
    missing = []
    groups = {}
    for (port, arc, clock), (value, slack, through, endpoint) in figures["derated"].items():
        library = liberty_value(arcs, port, arc, clock)
        if library is None:
            missing.append("%s %s %s" % (port, LIBERTY_TYPES[arc], clock))
            continue
        underated = figures["underated"].get((port, arc, clock), (value,))[0]
        deviation = library - underated
        # The one clock-to-output table per edge holds that edge's latest
        # arrival, so its earlier edge can lie anywhere up to the same
        # bit's latest arrival
        if arc == "output min":
            latest = figures["underated"].get((port, "output max", clock), (underated,))[0]
            deviation = max(library - latest, 0.0) + min(library - underated, 0.0)
        group = groups.setdefault((bus_of(port), arc, clock), {
            "bits": 0, "library": [], "sta": [], "underated": [], "worst": None, "memory": False,
            "deviation": None})
        group["bits"] += 1
        if group["deviation"] is None or abs(deviation) > abs(group["deviation"][0]):
            group["deviation"] = (deviation, capacitances.get(port, 0.0))
        group["library"].append(library)
        group["sta"].append(value)
        group["underated"].append(underated)
        if group["worst"] is None or slack < group["worst"][0]:
            group["worst"] = (slack, port, endpoint)
        group["memory"] |= through

    rows = []
    for (bus, arc, clock), group in sorted(groups.items(), key=lambda item: (item[0][2], item[0][0], item[0][1])):
        worst = min if arc == "output min" else max
        library = worst(group["library"])
        sta = worst(group["sta"])
        underated = worst(group["underated"])
        slack, port, endpoint = group["worst"]
        side = "min" if arc in ("hold", "output min") else "max"
        closed, start = signoff.get((endpoint, side), (None, None))
        comparable = closed is not None and (arc.startswith("output") or start == port)
        deviation, capacitance = group["deviation"]
        reasons = []
        if arc == "bound":
            reasons.append("N")
        elif abs(library - sta) > LIMIT_PS:
            if abs(sta - underated) > 1.0:
                reasons.append("D")
            if abs(deviation) > LIMIT_PS:
                if other_parasitics:
                    reasons.append("P")
                elif arc.startswith("output") and deviation < 0 and capacitance >= WIRE_FF:
                    reasons.append("W")
                else:
                    reasons.append("?")
            if arc == "output min":
                reasons.append("M")
        cross = []
        if closed is not None and not comparable:
            cross.append("*")
        elif closed is not None and abs(closed - slack) > LIMIT_PS:
            cross.append("R" if driving_cell else "?")
        rows.append({
            "group": bus, "bits": group["bits"], "arc": ARC_NAMES[arc], "clock": clock,
            "library": library, "sta": sta, "underated": underated, "slack": slack, "signoff": closed,
            "reasons": reasons, "cross": cross, "memory": group["memory"]})
    return rows, missing


def insertion_lines(arcs, latency):
    lines = []
    for clock, (early, late, _) in sorted(latency["underated"].items()):
        tree = {kind: "%.1f" % values["rise"] for _, kind, values in arcs.get(clock, [])
                if kind.endswith("clock_tree_path") and "rise" in values}
        lines.append("%-9s Liberty %7s / %7s ps, STA without derates %7.1f / %7.1f ps (min / max, rising)" % (
            clock, tree.get("min_clock_tree_path", "none"), tree.get("max_clock_tree_path", "none"), early, late))
    return lines


def timed_view(arcs, latency):
    """True when the Liberty's insertion delays agree with the STA's."""
    for clock, (early, late, _) in latency["underated"].items():
        for related, kind, values in arcs.get(clock, []):
            if kind == "max_clock_tree_path" and abs(values.get("rise", late) - late) > LIMIT_PS:
                return False
            if kind == "min_clock_tree_path" and abs(values.get("rise", early) - early) > LIMIT_PS:
                return False
    return True


def show(value):
    return "n/a" if value is None else "%.1f" % value


def main():
    parser = argparse.ArgumentParser(description="Liberty port arcs against the block's own timing")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--work", required=True, help="folder of the STA port files")
    parser.add_argument("--signoff", required=True, help="sign-off output of the block")
    parser.add_argument("--corners", nargs="+", required=True, choices=sorted(SIGNOFF_CORNERS))
    arguments = parser.parse_args()

    failures = []
    used = set()
    try:
        with open(os.path.join(arguments.views, "muscovite_model.sdc")) as handle:
            model_sdc = handle.read()
        with open(os.path.join(arguments.views, "muscovite.sdc")) as handle:
            function_sdc = handle.read()
    except OSError as error:
        print("FAIL  e-read     %s" % error)
        return 1
    # write_timing_model folds an output load of the SDC into every table
    if re.search(r"^\s*set_load\s", model_sdc, re.M):
        print("FAIL  e-load     the model SDC sets output loads, which the Liberty tables then carry")
        return 1
    load = re.search(r"^\s*set_load\s+([\d.]+)\s+\[all_outputs\]", function_sdc, re.M)
    if not load:
        print("FAIL  e-read     no set_load on the outputs in the function SDC")
        return 1
    load = float(load.group(1))
    driving_cell = "set_driving_cell" in function_sdc and "set_driving_cell" not in model_sdc

    for corner in arguments.corners:
        name = SIGNOFF_CORNERS[corner]
        try:
            arcs, capacitances = read_liberty(os.path.join(arguments.views, "muscovite_%s.lib" % corner), load)
            figures, latency = read_ports(os.path.join(arguments.work, "ports_%s.tsv" % corner))
            signoff = read_signoff(os.path.join(arguments.signoff, "timing", "func", name, "sta.tsv"))
        except Unreadable as error:
            print("FAIL  e-read     %s: %s" % (corner, error))
            failures.append(corner)
            continue

        rows, missing = compare(arcs, capacitances, figures, signoff, driving_cell, not timed_view(arcs, latency))

        if missing:
            print("FAIL  e-arcs     %s: %d port arcs missing from the Liberty: %s" % (
                corner, len(missing), ", ".join(sorted(missing)[:4])))
            failures.append(corner)
        else:
            print("PASS  e-arcs     %s: every timed port has its arc in muscovite_%s.lib" % (corner, corner))

        timed = {port for port, _, _ in figures["derated"]}
        silent = sorted(port for port, port_arcs in arcs.items()
                        if port not in timed and not any(kind.endswith("clock_tree_path") for _, kind, _ in port_arcs))
        if silent:
            print("NOTE  e-untimed  %s: %s have no timed path in function mode and no arc" % (corner, ", ".join(silent)))

        print()
        print("Clock insertion at %s (%s), load %.1f fF on the outputs, plus each output pin's own capacitance"
              " in the Liberty:" % (corner, name, load))
        for line in insertion_lines(arcs, latency):
            print("  " + line)
        print()
        print("Port arcs at %s (%s), ps: Liberty against STA of the final database with its SPEF and the model SDC" % (
            corner, name))
        header = "%-14s %-8s %-14s %9s %9s %8s %9s  %-6s %9s %9s  %s" % (
            "group", "clock", "arc", "Liberty", "STA", "diff", "no derate", "flag", "STA slk", "sign-off", "flag")
        print(header)
        print("-" * len(header))
        for row in rows:
            difference = None if row["arc"] == "setup bound" else row["library"] - row["sta"]
            sta = row["sta"]
            print("%-14s %-8s %-14s %9s %9s %8s %9s  %-6s %9s %9s  %s" % (
                row["group"] if row["bits"] == 1 else "%s x%d" % (row["group"], row["bits"]),
                row["clock"], row["arc"], show(row["library"]), show(sta), show(difference),
                show(row["underated"]), "".join(row["reasons"]), show(row["slack"]), show(row["signoff"]),
                "".join(row["cross"])))
            used.update(row["reasons"] + row["cross"])
        flagged = sum(1 for row in rows if row["reasons"])
        print()
        print("NOTE  e-diff     %s: %d of %d rows differ from the STA by more than %.0f ps" % (
            corner, flagged, len(rows), LIMIT_PS))
        memory = [row["group"] for row in rows if row["memory"]]
        on_memory = [clock for clock, (_, _, flag) in latency["derated"].items() if flag]
        print("NOTE  f-sram     %s: port paths through an SRAM: %s; insertion extremes on an SRAM clock pin: %s" % (
            corner, ", ".join(memory) or "none", ", ".join(on_memory) or "none"))
        print()

    if used:
        print("Flags:")
        for code in "PDNMWR?*":
            if code in used:
                print("  %s  %s" % (code, REASONS[code]))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_units.py    Cell power by unit and load
# ----------------------------------------------------------------------

import argparse
import collections
import re
import sys

UNITS = ["dmrs_loader", "fft_control", "fft_butterfly", "twiddle_rom", "power_profile", "tap_detector",
         "tap_tracker", "tap_state", "lane[0].tap_lane", "lane[1].tap_lane", "lane[2].tap_lane",
         "lane[3].tap_lane", "lane_sum", "coef_output", "symbol_sequencer", "reg_port", "reg_bank",
         "core_reset_sync", "register_reset_sync"]

# Units held inside another one, by instance path
NESTED = [
    (re.compile(r"^(fft_control\.butterfly)\."), "fft_butterfly"),
    (re.compile(r"^(fft_control\.twiddle|lane\[\d\]\.tap_lane\.twiddle|tap_tracker\.rotation_table)\."), "twiddle_rom"),
    (re.compile(r"^(power_profile\.detector)\."), "tap_detector"),
]

GROUPS = [
    ("clock_gate",    "Clock gates (ICG)"),
    ("clock_tree",    "Clock tree buffers and inverters"),
    ("clock_balance", "Clock balancing and delay cells"),
    ("clock_pin",     "Register clock pins"),
    ("register",      "Registers, data and output"),
    ("hold",          "Hold and delay cells"),
    ("repair",        "Repair buffers"),
    ("port_buffer",   "Port and scan buffers"),
    ("logic",         "Logic"),
    ("physical",      "Physical cells"),
]
CLOCK_GROUPS = {"clock_gate", "clock_tree", "clock_balance", "clock_pin"}
UNATTRIBUTED = "unattributed"


class TableError(Exception):
    pass


# ----------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------

def read_cells(path):
    cells = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            for key in ("internal", "switching", "leakage", "total", "clock_pin"):
                fields[key] = float(fields[key])
            fields["loads"] = [load.rsplit("/", 1) for load in fields["loads"].split(",")
                               if load and not load.startswith("port:")]
            cells[fields["name"]] = fields
    if not cells:
        raise TableError("no cells in %s" % path)
    return cells


def instance_of(name):
    """Unit instance that a cell name places it in, or None."""
    plain = name.replace("\\", "")
    for pattern, unit in NESTED:
        match = pattern.match(plain)
        if match:
            return match.group(1)
    top = plain.split(".")[0]
    if "." not in plain:
        return None
    if re.fullmatch(r"lane\[\d\]", top):
        return top + ".tap_lane"
    return top if top in UNITS else None


def unit_of(instance):
    for pattern, unit in NESTED:
        if pattern.match(instance + "."):
            return unit
    return instance


# ----------------------------------------------------------------------
# Attribution
# ----------------------------------------------------------------------

def normalized(weights):
    total = sum(weights.values())
    return {unit: weight / total for unit, weight in weights.items()} if total else {}


def forward(cells, named):
    """Share of each unit in the registers, gates and macros that a cell's
    output reaches through unnamed cells, split equally over its loads."""
    result = {}
    on_stack = set()
    for start in cells:
        if start in named or start in result:
            continue
        stack = [(start, 0)]
        on_stack.add(start)
        while stack:
            name, index = stack[-1]
            loads = cells[name]["loads"]
            if index < len(loads):
                stack[-1] = (name, index + 1)
                load = loads[index][0]
                if load in cells and load not in named and load not in result and load not in on_stack:
                    stack.append((load, 0))
                    on_stack.add(load)
                continue
            weights = collections.Counter()
            for load, pin in loads:
                if load in named:
                    weights[named[load]] += 1.0
                elif load in result and result[load]:
                    for unit, share in result[load].items():
                        weights[unit] += share
            result[name] = normalized(weights)
            on_stack.discard(name)
            stack.pop()
    return result


def attribute(cells):
    named = {name: instance for name, instance in ((name, instance_of(name)) for name in cells) if instance}
    shares = forward(cells, named)
    for name, unit in named.items():
        shares[name] = {unit: 1.0}

    # Cells that reach no register, such as dummy clock loads and logic
    # that only drives ports, take the share of the cells that drive them
    drivers = collections.defaultdict(list)
    for name, cell in cells.items():
        for load, pin in cell["loads"]:
            drivers[load].append(name)
    backward = 0
    changed = True
    while changed:
        changed = False
        for name in cells:
            if shares[name]:
                continue
            weights = collections.Counter()
            for driver in drivers[name]:
                for unit, share in shares[driver].items():
                    weights[unit] += share
            if weights:
                shares[name] = normalized(weights)
                backward += 1
                changed = True
    return shares, backward


def scan_reach(cells, named):
    """Whether each unnamed cell reaches scan inputs, other register inputs or both."""
    reach = {}
    for start in cells:
        if start in named or start in reach:
            continue
        stack = [(start, 0)]
        reach[start] = 0
        while stack:
            name, index = stack[-1]
            loads = cells[name]["loads"]
            if index < len(loads):
                stack[-1] = (name, index + 1)
                load = loads[index][0]
                if load in cells and load not in named and load not in reach:
                    reach[load] = 0
                    stack.append((load, 0))
                continue
            mask = 0
            for load, pin in loads:
                if load in named:
                    mask |= 1 if pin == "SI" else 2
                elif load in reach:
                    mask |= reach[load]
            reach[name] = mask
            stack.pop()
    return reach


# ----------------------------------------------------------------------
# Sums
# ----------------------------------------------------------------------

def parts(cell):
    """Cell power split into its group and, for registers, the clock pin."""
    power = [cell["internal"], cell["switching"], cell["leakage"], cell["total"]]
    if cell["group"] != "register":
        return [(cell["group"], power)]
    pin = cell["clock_pin"]
    return [("clock_pin", [pin, 0.0, 0.0, pin]),
            ("register", [power[0] - pin, power[1], power[2], power[3] - pin])]


def summarize(path):
    cells = read_cells(path)
    shares, backward = attribute(cells)
    groups = collections.defaultdict(lambda: [0.0] * 4)
    instances = collections.defaultdict(lambda: [0.0] * 5)
    macros = [0.0] * 4
    split = [0, 0.0]
    lost = [0, 0.0]
    for name, cell in cells.items():
        if cell["group"] == "macro":
            macros = [total + value for total, value in
                      zip(macros, (cell["internal"], cell["switching"], cell["leakage"], cell["total"]))]
            continue
        share = shares[name] or {UNATTRIBUTED: 1.0}
        if not shares[name]:
            lost[0] += 1
            lost[1] += cell["total"]
        elif max(share.values()) < 0.9:
            split[0] += 1
            split[1] += cell["total"]
        for group, power in parts(cell):
            groups[group] = [total + value for total, value in zip(groups[group], power)]
            for instance, fraction in share.items():
                row = instances[instance]
                for index in range(4):
                    row[index] += fraction * power[index]
                if group in CLOCK_GROUPS:
                    row[4] += fraction * power[3]
    units = collections.defaultdict(lambda: [0.0] * 5)
    for instance, row in instances.items():
        units[unit_of(instance)] = [total + value for total, value in zip(units[unit_of(instance)], row)]
    standard = sum(power[3] for power in groups.values())
    return {"cells": cells, "shares": shares, "backward": backward, "groups": groups, "units": units,
            "instances": instances, "macros": macros, "standard": standard, "split": split, "lost": lost}


def unit_order(units):
    return [unit for unit in UNITS + [UNATTRIBUTED] if unit in units]


# ----------------------------------------------------------------------
# One window
# ----------------------------------------------------------------------

def report_window(path):
    summary = summarize(path)
    cells = summary["cells"]
    standard = summary["standard"]
    print("%-22s %10s %10s %10s %10s %7s %10s" % ("Unit", "Internal", "Switching", "Leakage", "Total mW",
                                                  "Share", "Clock mW"))
    for unit in unit_order(summary["units"]):
        row = summary["units"][unit]
        print("%-22s %10.4f %10.4f %10.4f %10.4f %6.1f%% %10.4f" % (
            unit, 1e3 * row[0], 1e3 * row[1], 1e3 * row[2], 1e3 * row[3], 100.0 * row[3] / standard, 1e3 * row[4]))
    print("%-22s %10s %10s %10s %10.4f" % ("Standard cells", "", "", "", 1e3 * standard))
    print("%-22s %10.4f %10.4f %10.4f %10.4f" % ("SRAM macros", *(1e3 * value for value in summary["macros"])))
    unnamed = sum(1 for name in cells if instance_of(name) is None and cells[name]["group"] != "macro")
    print("attribution  %d cells named by unit, %d unnamed: %d by their loads, %d by their drivers, %d left "
          "(%.4f mW, %.2f%%); %d split between units with no share over 90%% (%.4f mW, %.1f%%)" % (
              len(cells) - unnamed, unnamed, unnamed - summary["backward"] - summary["lost"][0],
              summary["backward"], summary["lost"][0], 1e3 * summary["lost"][1],
              100.0 * summary["lost"][1] / standard, summary["split"][0], 1e3 * summary["split"][1],
              100.0 * summary["split"][1] / standard))

    # Units held in others, by instance
    print("")
    print("%-30s %10s %10s" % ("Nested instance", "Total mW", "Clock mW"))
    for instance in sorted(summary["instances"]):
        if unit_of(instance) != instance:
            row = summary["instances"][instance]
            print("%-30s %10.4f %10.4f" % (instance, 1e3 * row[3], 1e3 * row[4]))

    # Clock network by depth below the port
    print("")
    print("%-7s %8s %10s %8s %10s %8s %10s" % ("Depth", "Gates", "mW", "Tree", "mW", "Balance", "mW"))
    depths = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    for cell in cells.values():
        if cell["group"] in ("clock_gate", "clock_tree", "clock_balance"):
            entry = depths[int(cell["depth"])][cell["group"]]
            entry[0] += 1
            entry[1] += cell["total"]
    for depth in sorted(depths):
        row = depths[depth]
        print("%-7d %8d %10.4f %8d %10.4f %8d %10.4f" % (
            depth, row["clock_gate"][0], 1e3 * row["clock_gate"][1], row["clock_tree"][0],
            1e3 * row["clock_tree"][1], row["clock_balance"][0], 1e3 * row["clock_balance"][1]))

    # Registers by the gate above them
    print("")
    print("%-22s %9s %12s %9s %12s" % ("Registers", "Free", "Pins mW", "Gated", "Pins mW"))
    clocked = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name, cell in cells.items():
        if cell["group"] != "register":
            continue
        unit = unit_of(instance_of(name) or UNATTRIBUTED)
        free = cell["gate"] not in cells
        entry = clocked[unit]
        entry[0 if free else 2] += 1
        entry[1 if free else 3] += cell["clock_pin"]
    for unit in unit_order(clocked):
        entry = clocked[unit]
        print("%-22s %9d %12.4f %9d %12.4f" % (unit, entry[0], 1e3 * entry[1], entry[2], 1e3 * entry[3]))

    # Hold cells by the register inputs they reach
    named = {name for name in cells if instance_of(name)} | {name for name, cell in cells.items()
                                                          if cell["group"] in ("register", "macro", "clock_gate")}
    reach = scan_reach(cells, {name: True for name in named})
    print("")
    print("%-22s %8s %10s %10s %10s" % ("Hold cells", "Cells", "Internal", "Switching", "Total mW"))
    kinds = {0: "no register", 1: "scan inputs only", 2: "data inputs only", 3: "scan and data"}
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, cell in cells.items():
        if cell["group"] == "hold":
            entry = sums[kinds[reach.get(name, 0)]]
            entry[0] += 1
            entry[1] += cell["internal"]
            entry[2] += cell["switching"]
            entry[3] += cell["total"]
    for kind in kinds.values():
        if kind in sums:
            entry = sums[kind]
            print("%-22s %8d %10.4f %10.4f %10.4f" % (kind, entry[0], 1e3 * entry[1], 1e3 * entry[2], 1e3 * entry[3]))


# ----------------------------------------------------------------------
# Windows side by side
# ----------------------------------------------------------------------

def table_rows(summaries, names):
    """Group and unit rows as label, then mW and share for each window."""
    def row(label, values):
        return [label] + [(1e3 * value, 100.0 * value / summaries[name]["standard"])
                          for value, name in zip(values, names)]

    groups = []
    for key, label in GROUPS:
        values = [summaries[name]["groups"][key][3] if key in summaries[name]["groups"] else 0.0 for name in names]
        if any(value >= 5e-7 for value in values):
            groups.append(row(label, values))
    groups.append(row("Standard cells", [summaries[name]["standard"] for name in names]))
    macros = [summaries[name]["macros"][3] for name in names]

    units = []
    present = []
    for name in names:
        present += [unit for unit in unit_order(summaries[name]["units"]) if unit not in present]
    for unit in [unit for unit in UNITS + [UNATTRIBUTED] if unit in present]:
        units.append(row(unit, [summaries[name]["units"][unit][3] if unit in summaries[name]["units"] else 0.0
                                for name in names]))
    units.append(row("Standard cells", [summaries[name]["standard"] for name in names]))
    return groups, units, [1e3 * value for value in macros]


def ratio(row, names, numerator, denominator):
    low = row[1 + names.index(numerator)][0]
    high = row[1 + names.index(denominator)][0]
    return "%.1f%%" % (100.0 * low / high) if high > 0 else "-"


def text_table(title, rows, names, ratio_pair):
    header = "%-32s" % title + "".join("%11s %7s" % (name + " mW", "share") for name in names)
    if ratio_pair:
        header += "  %s/%s" % ratio_pair
    print(header)
    for row in rows:
        line = "%-32s" % row[0] + "".join("%11.3f %6.1f%%" % cell for cell in row[1:])
        if ratio_pair:
            line += "  %9s" % ratio(row, names, *ratio_pair)
        print(line)


def rst_table(rows, names, ratio_pair, first):
    columns = [first]
    for name in names:
        columns += [name + " mW", name + " %"]
    if ratio_pair:
        columns.append("%s/%s" % ratio_pair)
    body = []
    for row in rows:
        cells = [row[0]]
        for value, share in row[1:]:
            cells += ["%.3f" % value, "%.1f" % share]
        if ratio_pair:
            cells.append(ratio(row, names, *ratio_pair))
        body.append(cells)
    widths = [max(len(line[index]) for line in [columns] + body) for index in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(column.ljust(width) for column, width in zip(columns, widths)).rstrip(), rule]
    for cells in body:
        lines.append("  ".join(cell.ljust(width) if index == 0 else cell.rjust(width)
                               for index, (cell, width) in enumerate(zip(cells, widths))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def report_windows(windows, rst, run):
    names = [name for name, path in windows]
    summaries = {name: summarize(path) for name, path in windows}
    ratio_pair = ("partial", "full") if "partial" in names and "full" in names else None
    groups, units, macros = table_rows(summaries, names)
    text_table("Group", groups, names, ratio_pair)
    print("%-32s" % "SRAM macros" + "".join("%11.3f %7s" % (value, "") for value in macros))
    print("")
    text_table("Unit", units, names, ratio_pair)
    if rst:
        with open(rst, "w") as handle:
            handle.write(".. Written by power_units.py from the cell tables of power_breakdown.tcl\n\n")
            handle.write("Standard-cell power of %s by cell group at typical, with the share of each load's "
                         "standard-cell total. The SRAM macros (%s mW) are outside that total.\n\n"
                         % (run, ", ".join("%s %.3f" % (name, value) for name, value in zip(names, macros))))
            handle.write(rst_table(groups, names, ratio_pair, "Group") + "\n\n")
            handle.write("The same power by unit. Each unnamed cell is shared among the units of the registers, "
                         "clock gates and macros that its output reaches, equally over its loads. A cell that "
                         "reaches none takes the shares of the cells that drive it.\n\n")
            handle.write(rst_table(units, names, ratio_pair, "Unit") + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", help="cell table of one window from power_breakdown.tcl")
    parser.add_argument("--window", action="append", default=[], metavar="NAME=CELLS",
                        help="cell table of a named window, for tables over several windows")
    parser.add_argument("--rst", help="reStructuredText file for the tables over several windows")
    parser.add_argument("--run", default="the database", help="run named in the reStructuredText")
    arguments = parser.parse_args()
    if arguments.cells:
        report_window(arguments.cells)
    if arguments.window:
        windows = [tuple(entry.split("=", 1)) for entry in arguments.window]
        if any(len(window) != 2 for window in windows):
            raise TableError("a window is given as NAME=CELLS")
        report_windows(windows, arguments.rst, arguments.run)
    if not arguments.cells and not arguments.window:
        raise TableError("no cell table given")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (TableError, OSError, ValueError, KeyError) as error:
        print("power_units: %s" % error, file=sys.stderr)
        sys.exit(1)

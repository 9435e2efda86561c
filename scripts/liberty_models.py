#!/usr/bin/env python3
# ----------------------------------------------------------------------
# liberty_models.py    Zero-delay Verilog cell models from Liberty
# ----------------------------------------------------------------------

import argparse
import gzip
import re
import sys


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


GROUP = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_cells(path, wanted):
    cells = {}
    stack = []
    cell = None
    pin = None
    with open_text(path) as handle:
        for line in handle:
            group = GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2).replace('"', "").strip()
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = {"name": name, "pins": {}, "order": [], "ff": None, "latch": None, "icg": False}
                    if name not in wanted:
                        cell = None
                elif cell is not None and len(stack) == 3 and kind in ("pin", "pg_pin"):
                    pin = {"direction": None, "function": None, "power": kind == "pg_pin"}
                    cell["pins"][name] = pin
                    cell["order"].append(name)
                elif cell is not None and len(stack) == 3 and kind in ("ff", "latch"):
                    states = [state.strip() for state in name.split(",")]
                    cell[kind] = {"states": states}
                    pin = cell[kind]
                elif cell is not None and len(stack) == 3:
                    pin = None
                if line.rstrip().endswith("}"):
                    stack.pop()
                continue

            attribute = ATTRIBUTE.match(line)
            if attribute and cell is not None:
                key, value = attribute.group(1), attribute.group(2).strip()
                if len(stack) == 2 and key == "clock_gating_integrated_cell":
                    cell["icg"] = True
                elif len(stack) == 3 and pin is not None:
                    if key in ("direction", "function", "clocked_on", "next_state", "clear", "preset",
                               "enable", "data_in", "state_function"):
                        pin[key] = value

            closes = line.count("}") - line.count("{")
            for _ in range(max(closes, 0)):
                if not stack:
                    break
                kind = stack.pop()
                if kind == "cell" and len(stack) == 1 and cell is not None:
                    cells[cell["name"]] = cell
                    cell = None
                if len(stack) < 3:
                    pin = None
    return cells


# ----------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------

TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def verilog_expression(text, names):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ModelError("cannot read function '%s'" % text)
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1

    output = []
    previous = None
    for token in tokens:
        operand_start = token == "(" or token == "!" or token in ("0", "1") or re.match(r"[A-Za-z_]", token)
        previous_end = previous is not None and (previous == ")" or previous == "'" or previous in ("0", "1")
                                                  or re.match(r"[A-Za-z_]", previous))
        # Juxtaposed operands are an AND in Liberty
        if operand_start and previous_end:
            output.append("&")
        if token == "!":
            output.append("~")
        elif token == "'":
            output.insert(len(output) - 1 if output[-1] != ")" else find_open(output), "~")
        elif token in ("*", "&"):
            output.append("&")
        elif token in ("+", "|"):
            output.append("|")
        elif token == "0":
            output.append("1'b0")
        elif token == "1":
            output.append("1'b1")
        elif re.match(r"[A-Za-z_]", token):
            if token not in names:
                raise ModelError("function '%s' names unknown pin %s" % (text, token))
            output.append(token)
        else:
            output.append(token)
        previous = token
    return " ".join(output)


def find_open(output):
    depth = 0
    for index in range(len(output) - 1, -1, -1):
        if output[index] == ")":
            depth += 1
        elif output[index] == "(":
            depth -= 1
            if depth == 0:
                return index
    raise ModelError("unbalanced function")


# ----------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------

def clock_edge(expression, names):
    text = expression.strip()
    negated = text.startswith("!")
    pin = text.lstrip("!").strip("() ")
    if pin not in names:
        raise ModelError("clock '%s' is not a pin" % expression)
    return ("negedge " if negated else "posedge ") + pin


def cell_model(cell):
    signal_pins = [name for name in cell["order"] if not cell["pins"][name]["power"]]
    inputs = [name for name in signal_pins if cell["pins"][name]["direction"] == "input"]
    outputs = [name for name in signal_pins if cell["pins"][name]["direction"] == "output"]
    ports = ["    input  wire %s" % name for name in inputs] + ["    output wire %s" % name for name in outputs]
    lines = ["module %s (" % cell["name"], ",\n".join(ports), ");", ""]

    names = set(inputs)
    if cell["icg"]:
        clock = [name for name in inputs if name == "CLK"]
        if not clock or "ENA" not in inputs or "SE" not in inputs or len(outputs) != 1:
            raise ModelError("%s: clock gate without CLK, ENA and SE" % cell["name"])
        lines += ["    reg enable_latch;", "",
                  "    always @(CLK or ENA or SE) begin",
                  "        if (!CLK) begin",
                  "            enable_latch = ENA | SE;",
                  "        end",
                  "    end", "",
                  "    assign %s = CLK & enable_latch;" % outputs[0]]
    elif cell["ff"] is not None:
        ff = cell["ff"]
        state, inverse = ff["states"][0], ff["states"][1]
        names |= {state, inverse}
        edges = [clock_edge(ff["clocked_on"], names)]
        clear = ff.get("clear")
        preset = ff.get("preset")
        lines += ["    reg %s;" % state, "    wire %s;" % inverse, ""]
        if clear:
            edges.append("posedge clear_active")
            lines += ["    wire clear_active;", "    assign clear_active = %s;" % verilog_expression(clear, names)]
        if preset:
            edges.append("posedge preset_active")
            lines += ["    wire preset_active;", "    assign preset_active = %s;" % verilog_expression(preset, names)]
        lines += ["    always @(%s) begin" % " or ".join(edges)]
        indent = "        "
        if clear:
            lines += [indent + "if (clear_active)", indent + "    %s <= 1'b0;" % state]
            indent_next = "else "
        else:
            indent_next = ""
        if preset:
            lines += [indent + indent_next + "if (preset_active)", indent + "    %s <= 1'b1;" % state]
            indent_next = "else "
        if indent_next:
            lines += [indent + "else", indent + "    %s <= %s;" % (state, verilog_expression(ff["next_state"], names))]
        else:
            lines += [indent + "%s <= %s;" % (state, verilog_expression(ff["next_state"], names))]
        lines += ["    end", "", "    assign %s = ~%s;" % (inverse, state)]
    elif cell["latch"] is not None:
        latch = cell["latch"]
        state, inverse = latch["states"][0], latch["states"][1]
        names |= {state, inverse}
        enable = verilog_expression(latch["enable"], names)
        data = verilog_expression(latch["data_in"], names)
        lines += ["    reg %s;" % state, "    wire %s;" % inverse, "",
                  "    always @(*) begin",
                  "        if (%s) begin" % enable,
                  "            %s = %s;" % (state, data),
                  "        end",
                  "    end", "",
                  "    assign %s = ~%s;" % (inverse, state)]

    for name in outputs:
        function = cell["pins"][name].get("function")
        if cell["icg"]:
            continue
        if not function:
            raise ModelError("%s: output %s has no function" % (cell["name"], name))
        lines.append("    assign %s = %s;" % (name, verilog_expression(function, names)))
    lines += ["", "endmodule", ""]
    return "\n".join(lines)


# ----------------------------------------------------------------------
# Netlist cells
# ----------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$")


def netlist_cells(paths):
    used = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = INSTANCE.match(line)
                if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout", "reg"):
                    continue
                empty = match.group(3).strip().startswith(")")
                used[match.group(1)] = used.get(match.group(1), True) and empty
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="cells modelled elsewhere (macros)")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    used = netlist_cells(arguments.netlist)
    wanted = {name for name in used if name not in arguments.skip}
    cells = {}
    for path in arguments.liberty:
        cells.update(read_cells(path, wanted))

    text = ["// " + "-" * 70,
            "// cell_models.v    Zero-delay models of the cells in the netlist",
            "// " + "-" * 70,
            "",
            "// Generated by scripts/liberty_models.py from the kit's Liberty files,",
            "// not to be edited by hand.",
            ""]
    missing = []
    for name in sorted(wanted):
        if name in cells:
            text.append(cell_model(cells[name]))
        elif used[name]:
            # Tap, fill and decap cells have no signal pins
            text += ["module %s ();" % name, "endmodule", ""]
        else:
            missing.append(name)
    if missing:
        raise ModelError("no Liberty model for %s" % ", ".join(sorted(missing)))

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(text))
    print("models: %d cells written to %s" % (len(wanted), arguments.output))


if __name__ == "__main__":
    try:
        main()
    except (ModelError, OSError) as error:
        print("liberty_models: %s" % error, file=sys.stderr)
        sys.exit(1)

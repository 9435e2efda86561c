#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_scan.py    Shift simulation through every scan chain
# ----------------------------------------------------------------------

import argparse
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBRARY = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")

CHAINS   = 16
MEMORIES = ("fakeram_256x128", "fakeram_256x64")
BENCH    = os.path.join(ROOT, "tests/scan/scan_tb.sv")

# The models are zero-delay, so any corner's Liberty serves
LIBERTY = (
    ["asap7sc7p5t_%s_%s_TT_nldm_211120.lib.gz" % (group, vt)
     for group in ("AO", "OA", "SIMPLE") for vt in ("LVT", "RVT", "SLVT")]
    + ["asap7sc7p5t_INVBUF_%s_TT_nldm_220122.lib.gz" % vt for vt in ("LVT", "RVT", "SLVT")]
    + ["asap7sc7p5t_SEQ_%s_TT_nldm_220123.lib" % vt for vt in ("LVT", "RVT", "SLVT")]
)

# Cycles of chain contents compared at the end of the run
PROBE_CYCLES = 16

# Shortest stretch of the second flush over which a delay is guessed
DIAGNOSIS_SAMPLES = 64


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------

CHAIN_LINE = re.compile(r"^(\d+) (\d+) (\S+) (port|flop|latch) (\S+)$")


def read_chains(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            match = CHAIN_LINE.match(line)
            if not match:
                raise CheckError("%s:%d: cannot read '%s'" % (path, number, line))
            chain, position, element, kind, clock = match.groups()
            rows.setdefault(int(chain), []).append((int(position), element, kind, clock, number))

    if sorted(rows) != list(range(CHAINS)):
        raise CheckError("%s holds chains %s, not 0 to %d" % (path, sorted(rows), CHAINS - 1))

    chains = []
    seen = set()
    for chain in range(CHAINS):
        entries = sorted(rows[chain])
        if [entry[0] for entry in entries] != list(range(len(entries))):
            raise CheckError("%s: positions of chain %d do not run from 0 without a gap" % (path, chain))
        head, tail = entries[0], entries[-1]
        if len(entries) < 3 or head[1:4] != ("scan_in[%d]" % chain, "port", "-") \
                or tail[1:4] != ("scan_out[%d]" % chain, "port", "-"):
            raise CheckError("%s: chain %d does not run from scan_in[%d] to scan_out[%d]"
                             % (path, chain, chain, chain))
        elements = []
        for position, element, kind, clock, number in entries[1:-1]:
            if kind == "port" or clock not in ("clk_core", "clk_reg"):
                raise CheckError("%s:%d: %s %s on clock '%s' inside chain %d"
                                 % (path, number, kind, element, clock, chain))
            # OpenDB escapes the brackets of bus bits in instance names
            name = element.replace("\\", "")
            if name in seen:
                raise CheckError("%s:%d: %s is on a chain twice" % (path, number, element))
            seen.add(name)
            elements.append((name, kind))
        if not any(kind == "flop" for _, kind in elements):
            raise CheckError("%s: chain %d holds no flop" % (path, chain))
        chains.append(elements)
    return chains


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")


def sequential_instances(path):
    flops = set()
    latches = set()
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match:
                continue
            cell, name = match.group(1), match.group(2).lstrip("\\")
            if cell.startswith("SDF"):
                flops.add(name)
            elif cell.startswith(("DLL", "DHL")):
                latches.add(name)
    return flops, latches


def compare_with_netlist(chains, netlist):
    flops, latches = sequential_instances(netlist)
    if not flops:
        raise CheckError("%s holds no scan flop" % netlist)
    problems = []
    listed = set()
    for elements in chains:
        for name, kind in elements:
            listed.add(name)
            if name not in (flops if kind == "flop" else latches):
                problems.append("%s %s is not in the netlist" % (kind, name))
    for name in sorted(flops - listed):
        problems.append("scan flop %s is on no chain" % name)
    return problems


def reference(name, pin):
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name):
        return "dut.%s.%s" % (name, pin)
    return "dut.\\%s .%s" % (name, pin)


def write_probes(chains, path):
    lines = ["// " + "-" * 70,
             "// scan_probes.svh    Chain contents by position",
             "// " + "-" * 70,
             "",
             "// Generated by scripts/check_scan.py from the chain file, not to be",
             "// edited by hand.",
             "",
             "task show_state;",
             "    input integer cycle;",
             "    begin"]
    for chain, elements in enumerate(chains):
        outputs = [reference(name, "QN" if kind == "flop" else "Q") for name, kind in elements]
        lines.append('        $display("STATE %%0d %d %%b", cycle, {%s});' % (chain, ", ".join(outputs)))
    lines += ["    end", "endtask", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ----------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------

def run(name, command, log, timeout, cwd=ROOT):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError("%s timed out after %d s (log %s)" % (os.path.basename(command[0]), timeout, log))
        except FileNotFoundError:
            raise CheckError("%s not found" % command[0])
    if result.returncode != 0:
        raise CheckError("%s ended with status %d (log %s)" % (os.path.basename(command[0]), result.returncode, log))
    seconds = time.time() - start
    print("%-8s %.0f s" % (name, seconds))
    return seconds


# ----------------------------------------------------------------------
# Simulation log
# ----------------------------------------------------------------------

OUT_LINE    = re.compile(r"^OUT (\d+) ([01xz]{%d})$" % CHAINS)
STATE_LINE  = re.compile(r"^STATE (\d+) (\d+) ([01xz]+)$")
DONE_LINE   = re.compile(r"^SCAN done (\d+) cycles$")
FINISH_LINE = re.compile(r"^\S+:\d+: \$finish called at \d+ \(\d+\w+\)$")


def read_log(path, cycles, probe_cycle):
    outputs = {}
    states = {}
    done = False
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            out = OUT_LINE.match(line)
            state = STATE_LINE.match(line)
            if out:
                outputs[int(out.group(1))] = out.group(2)
            elif state:
                states[(int(state.group(1)), int(state.group(2)))] = state.group(3)
            elif DONE_LINE.match(line) and int(DONE_LINE.match(line).group(1)) == cycles:
                done = True
            elif not FINISH_LINE.match(line):
                raise CheckError("unexpected line in %s: '%s'" % (path, line))
    if not done:
        raise CheckError("the simulation did not reach its last cycle (log %s)" % path)
    if sorted(outputs) != list(range(cycles)):
        raise CheckError("%s lacks scan_out samples" % path)
    if len(states) != (cycles - probe_cycle) * CHAINS:
        raise CheckError("%s lacks chain contents" % path)
    return outputs, states


# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

def flip(bits):
    return bits.translate(str.maketrans("01", "10"))


def guess_delay(sent, seen, start):
    """Delay and inversion that explain the samples from start on, if any."""
    for delay in range(len(seen) - DIAGNOSIS_SAMPLES):
        first = max(delay, start)
        if len(seen) - first < DIAGNOSIS_SAMPLES:
            break
        window = seen[first:]
        if window == sent[first - delay:len(seen) - delay]:
            return delay, False
        if window == flip(sent[first - delay:len(seen) - delay]):
            return delay, True
    return None


def judge_chain(chain, elements, sent, seen, states, cycles, probe_cycle, longest):
    flops = sum(1 for _, kind in elements if kind == "flop")
    inverted = flops % 2 == 1
    expected = flip(sent) if inverted else sent
    unknown = sum(1 for cycle in range(flops, cycles) if seen[cycle] not in "01")
    mismatches = sum(1 for cycle in range(flops, cycles) if seen[cycle] != expected[cycle - flops])
    notes = []
    if mismatches:
        guess = guess_delay(sent, seen, longest)
        if guess is None:
            notes.append("no delay explains scan_out")
        else:
            notes.append("scan_out follows scan_in after %d cycles, %s"
                         % (guess[0], "inverted" if guess[1] else "not inverted"))

    misplaced = {}
    for cycle in range(probe_cycle, cycles):
        contents = states[(cycle, chain)]
        if len(contents) != len(elements):
            raise CheckError("chain %d contents have %d bits for %d elements" % (chain, len(contents), len(elements)))
        count = 0
        for index, (name, kind) in enumerate(elements):
            if kind == "flop":
                count += 1
            # The latch passes its flop's output, so it shares its value
            value = sent[cycle - count]
            if count % 2:
                value = flip(value)
            if contents[index] != value:
                misplaced[name] = True
    if misplaced:
        names = list(misplaced)
        notes.append("contents differ at %s%s" % (", ".join(names[:3]),
                                                  " and %d more" % (len(names) - 3) if len(names) > 3 else ""))

    passed = mismatches == 0 and not misplaced
    print("%5d  %6d  %7d  %-8s  %10d  %7d  %9d  %s"
          % (chain, flops, len(elements) - flops, "yes" if inverted else "no", mismatches, unknown,
             len(misplaced), "PASS" if passed else "FAIL"))
    return passed, notes


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", default=os.path.join(ROOT, "build/checks/scan"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each simulator step")
    arguments = parser.parse_args()

    netlist = os.path.abspath(arguments.netlist)
    chain_file = os.path.abspath(arguments.chains)
    work = os.path.abspath(arguments.work)
    libraries = [os.path.join(LIBRARY, name) for name in LIBERTY]
    memories = [os.path.join(ROOT, "tb/models", name + ".v") for name in MEMORIES]
    for path in [netlist, chain_file, BENCH] + libraries + memories:
        if not os.path.exists(path):
            raise CheckError("%s not found" % path)
    os.makedirs(work, exist_ok=True)

    # Chains against the netlist
    chains = read_chains(chain_file)
    problems = compare_with_netlist(chains, netlist)
    for problem in problems[:10]:
        print("netlist: %s" % problem)
    if problems:
        raise CheckError("%d disagreements between %s and %s" % (len(problems), chain_file, netlist))
    lengths = [sum(1 for _, kind in elements if kind == "flop") for elements in chains]
    longest = max(lengths)
    print("netlist  %s" % netlist)
    print("chains   %s, %d flops, lengths %d to %d" % (chain_file, sum(lengths), min(lengths), longest))

    # Pattern long enough to flush every chain twice. Resets are held
    # inactive through the first flush and asserted through the second.
    cycles = 2 * longest + PROBE_CYCLES
    reset_cycle = longest
    probe_cycle = cycles - PROBE_CYCLES
    generator = random.Random(arguments.seed)
    words = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    with open(os.path.join(work, "pattern.hex"), "w") as handle:
        handle.write("".join("%04x\n" % word for word in words))
    write_probes(chains, os.path.join(work, "scan_probes.svh"))

    # Models, bench and run
    models = os.path.join(work, "cell_models.v")
    run("models", [sys.executable, os.path.join(ROOT, "scripts/liberty_models.py"), "--liberty"] + libraries
        + ["--netlist", netlist, "--skip"] + list(MEMORIES) + ["--output", models],
        os.path.join(work, "models.log"), 900)
    program = os.path.join(work, "scan.vvp")
    run("compile", ["iverilog", "-g2012", "-s", "scan_tb", "-I", work, "-o", program, models] + memories
        + [netlist, BENCH], os.path.join(work, "compile.log"), arguments.timeout)
    log = os.path.join(work, "run.log")
    run("shift", ["vvp", "-n", program, "+cycles=%d" % cycles, "+reset_cycle=%d" % reset_cycle,
         "+probe_cycle=%d" % probe_cycle], log, arguments.timeout, cwd=work)
    outputs, states = read_log(log, cycles, probe_cycle)

    # Each chain from its own bit of the pattern and of the samples
    print("%d cycles, resets applied from cycle %d, seed %d" % (cycles, reset_cycle, arguments.seed))
    print("chain  length  latches  inverted  mismatches  unknown  misplaced  result")
    failed = 0
    remarks = []
    for chain, elements in enumerate(chains):
        bit = CHAINS - 1 - chain
        sent = "".join(str((word >> chain) & 1) for word in words)
        seen = "".join(outputs[cycle][bit] for cycle in range(cycles))
        passed, notes = judge_chain(chain, elements, sent, seen, states, cycles, probe_cycle, longest)
        failed += not passed
        remarks += ["chain %d: %s" % (chain, note) for note in notes]
    for remark in remarks:
        print(remark)
    print("FIGURE scan_chains_failing %d" % failed)
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print("check_scan: %s" % error, file=sys.stderr)
        print("FIGURE scan_chains_failing n/a")
        print("FAIL")
        sys.exit(1)

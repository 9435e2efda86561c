#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_power.py    Idle and partial power against full load
# ----------------------------------------------------------------------

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBRARY = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")

IDLE_LIMIT_PCT    = 15.0
PARTIAL_LIMIT_PCT = 45.0

# Pins whose activity the timer would otherwise have to guess
ANNOTATED_MIN_PCT = 95.0

# Windows in core cycles. Idle lies in the WAIT of 20,000 cycles that
# opens the idle run. Partial and full load open at the first estimate of
# an occasion and are long enough for that occasion's transform and for
# a whole symbol; both have the same length so that their energies compare.
WINDOWS = {
    "idle":     ["+test=idle", "+window_cycle=2000", "+window_length=16000"],
    "partial":  ["+test=partial", "+window_occasion=3", "+window_length=56100"],
    "workload": ["+test=workload", "+window_occasion=4", "+window_length=56100"],
}

TYPICAL_LIBERTY = (
    ["asap7sc7p5t_%s_%s_TT_nldm_211120.lib.gz" % (group, vt)
     for group in ("AO", "OA", "SIMPLE") for vt in ("LVT", "RVT", "SLVT")]
    + ["asap7sc7p5t_INVBUF_%s_TT_nldm_220122.lib.gz" % vt for vt in ("LVT", "RVT", "SLVT")]
    + ["asap7sc7p5t_SEQ_%s_TT_nldm_220123.lib" % vt for vt in ("LVT", "RVT", "SLVT")]
    + ["fakeram_256x128.lib", "fakeram_256x64.lib"]
)

VERILATOR = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--no-sched-zero-delay", "--build-jobs"]


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------

def run(command, log, timeout, cwd=ROOT):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError("%s timed out after %d s (log %s)" % (command[0], timeout, log))
        except FileNotFoundError:
            raise CheckError("%s not found" % command[0])
    if result.returncode != 0:
        raise CheckError("%s failed with status %d (log %s)" % (command[0], result.returncode, log))
    return time.time() - start


def fingerprint(paths, command):
    digest = hashlib.sha256(" ".join(command).encode())
    for path in paths:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    return digest.hexdigest()


def cached(stamp, paths, command, outputs):
    """Runs the step only when its inputs changed since the last run."""
    key = fingerprint(paths, command)
    if os.path.exists(stamp) and all(os.path.exists(path) for path in outputs):
        with open(stamp) as handle:
            if handle.read().strip() == key:
                return None
    return key


def step(name, stamp, inputs, command, outputs, log, timeout, timings):
    key = cached(stamp, inputs, command, outputs)
    if key is None:
        print("%-10s unchanged" % name)
        return
    if os.path.exists(stamp):
        os.remove(stamp)
    seconds = run(command, log, timeout)
    for path in outputs:
        if not os.path.exists(path):
            raise CheckError("%s left no %s" % (name, path))
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    timings[name] = seconds
    print("%-10s %.0f s" % (name, seconds))


def window_figures(log):
    with open(log) as handle:
        text = handle.read()
    bounds = re.search(r"^WINDOW from_ps (\d+) to_ps (\d+) cycles (\d+)$", text, re.M)
    counts = re.search(r"^WINDOW estimates (\d+) occasions \d+ coefficients (\d+) symbol_firsts (\d+) "
                       r"symbol_lasts (\d+) requests (\d+)$", text, re.M)
    if not bounds or not counts:
        raise CheckError("no window in %s" % log)
    return {"from_ps": int(bounds.group(1)), "to_ps": int(bounds.group(2)),
            "estimates": int(counts.group(1)), "coefficients": int(counts.group(2)),
            "symbol_firsts": int(counts.group(3)), "symbol_lasts": int(counts.group(4)),
            "requests": int(counts.group(5))}


def judge_window(name, window):
    if name == "idle":
        busy = window["estimates"] + window["coefficients"] + window["requests"]
        if busy:
            raise CheckError("idle window is not idle: %s" % window)
    elif window["estimates"] == 0 or window["symbol_firsts"] < 1 or window["symbol_lasts"] < 1:
        raise CheckError("%s window holds no whole symbol and occasion: %s" % (name, window))


GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"(-?[\d.]+(?:[eE][-+]?\d+)?)"


def power_figures(log):
    with open(log) as handle:
        text = handle.read()
    groups = {}
    for group in GROUPS:
        match = re.search(r"^%s\s+%s\s+%s\s+%s\s+%s" % (group, NUMBER, NUMBER, NUMBER, NUMBER), text, re.M)
        if not match:
            raise CheckError("no %s row in %s" % (group, log))
        groups[group] = float(match.group(4))
    annotated = re.search(r"^\s*saif\s+(\d+)\s*$", text, re.M)
    missing = re.search(r"^\s*unannotated\s+(\d+)\s*$", text, re.M)
    if not annotated or not missing:
        raise CheckError("no activity annotation counts in %s" % log)
    pins = int(annotated.group(1)) + int(missing.group(1))
    return groups, 100.0 * int(annotated.group(1)) / pins if pins else 0.0


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/checks/power"))
    parser.add_argument("--source", default=ROOT,
                        help="tree with the design.json, RTL, testbench and vectors that the netlist was built from")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    database = os.path.abspath(arguments.database)
    sdc = os.path.abspath(arguments.sdc)
    work = os.path.abspath(arguments.work)
    for path in [database, sdc] + ([arguments.spef] if arguments.spef else []):
        if not os.path.exists(path):
            raise CheckError("%s not found" % path)
    libraries = [os.path.join(LIBRARY, name) for name in TYPICAL_LIBERTY]
    for path in libraries:
        if not os.path.exists(path):
            raise CheckError("%s not found" % path)
    os.makedirs(work, exist_ok=True)
    timings = {}
    threads = str(arguments.threads)

    # Netlist and cell models from the database
    netlist = os.path.join(work, "netlist.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write("read_db %s\nwrite_verilog %s\n" % (database, netlist))
    step("netlist", os.path.join(work, "netlist.stamp"), [database],
         ["openroad", "-no_init", "-no_splash", "-exit", script], [netlist],
         os.path.join(work, "netlist.log"), 900, timings)

    models = os.path.join(work, "cell_models.v")
    command = [sys.executable, os.path.join(ROOT, "scripts/liberty_models.py"), "--liberty"] + libraries[:-2] \
        + ["--netlist", netlist, "--skip", "fakeram_256x128", "fakeram_256x64", "--output", models]
    step("models", os.path.join(work, "models.stamp"), [netlist, os.path.join(ROOT, "scripts/liberty_models.py")],
         command, [models], os.path.join(work, "models.log"), 900, timings)

    # Recorder around the testbench on the RTL
    tree = os.path.abspath(arguments.source)
    with open(os.path.join(tree, "design.json")) as handle:
        rtl = json.load(handle)["files"]
    memories = [os.path.join(tree, "tb/models", name) for name in ("fakeram_256x128.v", "fakeram_256x64.v")]
    sources = [os.path.join(tree, "tb/models/ICGx1_ASAP7_75t_R.v")] + memories \
        + [os.path.join(tree, path) for path in rtl] \
        + [os.path.join(tree, "tb/muscovite_tb.sv"), os.path.join(ROOT, "scripts/power_window.sv")]
    headers = [os.path.join(tree, "rtl", name) for name in sorted(os.listdir(os.path.join(tree, "rtl")))]
    recorder = os.path.join(work, "recorder")
    command = VERILATOR + [threads, "-I" + os.path.join(tree, "rtl"), "--top-module", "power_window",
                           "-Mdir", recorder, "-o", "recorder"] + sources
    step("recorder", os.path.join(work, "recorder.stamp"), sources + headers, command,
         [os.path.join(recorder, "recorder")], os.path.join(work, "recorder.log"), 1800, timings)

    # Replay of the ports on the netlist. Nets of the synthesized netlist
    # start with an underscore, which the simulator leaves out by default.
    replay = os.path.join(work, "replay")
    sources = [models] + memories + [netlist, os.path.join(ROOT, "scripts/power_replay.sv")]
    command = VERILATOR + [threads, "--trace-saif", "--trace-underscore", "-Wno-MULTIDRIVEN", "--output-split", "20000",
                           "--top-module", "power_replay", "-Mdir", replay, "-o", "replay"] + sources
    step("replay", os.path.join(work, "replay.stamp"), sources, command, [os.path.join(replay, "replay")],
         os.path.join(work, "replay.log"), 3600, timings)

    # Runs, three at a time
    def record(name):
        prefix = os.path.join(work, name)
        seconds = run([os.path.join(recorder, "recorder")] + WINDOWS[name]
                      + ["+stimulus=%s.stimulus" % prefix, "+response=%s.response" % prefix],
                      prefix + ".record.log", 900, cwd=tree)
        window = window_figures(prefix + ".record.log")
        judge_window(name, window)
        from_ps = window["from_ps"]
        to_ps = window["to_ps"]
        seconds += run([os.path.join(replay, "replay"), "+stimulus=%s.stimulus" % prefix,
                        "+response=%s.response" % prefix, "+saif=%s.raw.saif" % prefix,
                        "+from_ps=%d" % from_ps, "+to_ps=%d" % to_ps], prefix + ".replay.log", 7200)
        with open(prefix + ".replay.log") as handle:
            text = handle.read()
        closed = re.search(r"^REPLAY window (\d+) to (\d+) ps$", text, re.M)
        mismatches = re.search(r"^REPLAY mismatches (\d+) of (\d+) samples$", text, re.M)
        if not closed or int(closed.group(2)) != to_ps or not mismatches:
            raise CheckError("%s replay did not reach the window end (log %s.replay.log)" % (name, prefix))
        if int(mismatches.group(1)) != 0 or int(mismatches.group(2)) == 0:
            raise CheckError("%s netlist outputs differ from the RTL run in %s of %s samples"
                             % (name, mismatches.group(1), mismatches.group(2)))
        seconds += run([sys.executable, os.path.join(ROOT, "scripts/saif_window.py"), prefix + ".raw.saif",
                        prefix + ".saif", "--from-ps", str(from_ps),
                        "--to-ps", str(to_ps)], prefix + ".saif.log", 900)
        environment = dict(os.environ, POWER_DB=database, POWER_SDC=sdc, POWER_SAIF=prefix + ".saif",
                           POWER_SCOPE="power_replay/dut", POWER_LIBS=" ".join(libraries),
                           POWER_RC=os.path.join(FLOW_HOME, "platforms/asap7/setRC.tcl"),
                           POWER_SPEF=arguments.spef)
        start = time.time()
        with open(prefix + ".power.log", "w") as handle:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit",
                                     os.path.join(ROOT, "scripts/power_report.tcl")],
                                    cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
        if result.returncode != 0:
            raise CheckError("openroad failed on %s (log %s.power.log)" % (name, prefix))
        seconds += time.time() - start
        groups, annotated = power_figures(prefix + ".power.log")
        return window, groups, annotated, seconds

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(3, arguments.threads)) as pool:
        futures = {name: pool.submit(record, name) for name in WINDOWS}
        for name, future in futures.items():
            results[name] = future.result()

    # Figures
    print("database %s" % database)
    standard = {}
    for name in WINDOWS:
        window, groups, annotated, seconds = results[name]
        standard[name] = 1000.0 * (groups["Total"] - groups["Macro"])
        print("%-9s window %.1f to %.1f ns, %d estimates, %d coefficients, cells %.3f mW, macros %.3f mW, "
              "%.1f%% of pins annotated, %.0f s"
              % (name, window["from_ps"] / 1000.0, window["to_ps"] / 1000.0, window["estimates"],
                 window["coefficients"], standard[name], 1000.0 * groups["Macro"], annotated, seconds))
        if annotated < ANNOTATED_MIN_PCT:
            raise CheckError("%s activity covers %.1f%% of the pins, below %.0f%%" % (name, annotated, ANNOTATED_MIN_PCT))
    for name, label in (("idle", "idle"), ("partial", "partial"), ("workload", "full")):
        print("FIGURE power_%s_mw %.3f" % (label, standard[name]))
    if standard["workload"] <= 0:
        raise CheckError("full-load power is not positive")
    idle_pct = 100.0 * standard["idle"] / standard["workload"]
    partial_pct = 100.0 * standard["partial"] / standard["workload"]
    print("FIGURE power_idle_pct %.2f" % idle_pct)
    print("FIGURE power_partial_pct %.2f" % partial_pct)
    if idle_pct > IDLE_LIMIT_PCT or partial_pct > PARTIAL_LIMIT_PCT:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, subprocess.SubprocessError) as error:
        print("check_power: %s" % error, file=sys.stderr)
        print("FIGURE power_idle_pct n/a")
        print("FAIL")
        sys.exit(1)

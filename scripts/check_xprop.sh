#!/bin/bash
# ----------------------------------------------------------------------
# check_xprop.sh    Four-state reset check of the control outputs
# ----------------------------------------------------------------------

set -uo pipefail

cd "$(dirname "$0")/.."
out=${XPROP_DIR:-build/checks/xprop}
bench=${XPROP_BENCH:-tests/xprop/xprop_tb.v}
mkdir -p "$out"

fail() {
    echo "xprop: $1"
    echo "FAIL"
    exit 1
}

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
[ -f "$bench" ] || fail "$bench not found"

rtl=${XPROP_RTL:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')} \
    || fail "design.json has no file list"

# A gate-level netlist runs on zero-delay models of its cells; the clock
# gate and the SRAMs keep the models of tb/models
if [ -n "${XPROP_NETLIST:-}" ]; then
    [ -f "$XPROP_NETLIST" ] || fail "$XPROP_NETLIST not found"
    library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
    liberty=$(ls $library/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_{LVT,RVT,SLVT}_TT_nldm_*.lib*) \
        || fail "no typical Liberty in $library"
    python3 scripts/liberty_models.py --liberty $liberty --netlist "$XPROP_NETLIST" \
        --skip ICGx1_ASAP7_75t_R fakeram_256x128 fakeram_256x64 --output "$out/cell_models.v" \
        > "$out/models.log" 2>&1 || { cat "$out/models.log"; fail "no cell models"; }
    rtl="$out/cell_models.v $XPROP_NETLIST"
fi
iverilog -g2012 -Irtl -s xprop_tb -o "$out/xprop.vvp" tb/models/*.v $rtl "$bench" \
    > "$out/build.log" 2>&1 || { cat "$out/build.log"; fail "iverilog failed"; }

# ----------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------

timeout 900 vvp -n "$out/xprop.vvp" > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
[ $status -eq 0 ] || fail "vvp ended with status $status"

# The bench's own verdict counts only beside its figure
grep -q '^FIGURE xprop_unknown_samples [0-9]*$' "$out/run.log" || fail "no unknown count in the log"
verdict=$(grep -x -E 'PASS|FAIL' "$out/run.log" | tail -n 1)
[ "$verdict" = "PASS" ] || fail "the bench did not pass"

#!/bin/bash
# ----------------------------------------------------------------------
# check_failures.sh    Each project check run on a bad input
# ----------------------------------------------------------------------

set -uo pipefail

cd "$(dirname "$0")/.."
root=$PWD
# A placed database, its constraints, chain file and synthesis netlist,
# all from one build of the checkout's RTL
snapshot=${CHECK_INPUTS:-$root/build/flow/results/asap7/muscovite/base}
work=$root/build/check_failures
flow_home=${FLOW_HOME:-/opt/orfs/flow}
threads=4
mkdir -p "$work"

# Every make call keeps its flow folders and check outputs under work
make_check=(make --no-print-directory -C "$root" WORK_HOME="$work/flow" VARIANT=bad_inputs
            CHECKS="$work" NUM_CORES=$threads)
openroad_run=(openroad -no_init -no_splash -threads $threads -exit)

status=0
summary=()

note() {
    summary+=("$1")
    echo "$1"
}

# A check counts as failing only with a non-zero status, a FAIL line and
# the sign of the fault that its bad input carries
expect_fail() {
    local name=$1
    local input=$2
    local reason=$3
    local limit=$4
    shift 4
    local log=$work/$name.log

    echo "check $name: running on $input"
    timeout "$limit" "$@" > "$log" 2>&1
    local code=$?
    if [ $code -eq 0 ]; then
        note "check $name: PASSED a bad input ($input, log $log)"
        status=1
    elif ! grep -q -E '^FAIL( |$)' "$log"; then
        note "check $name: could not run on $input (status $code, no FAIL line, log $log)"
        status=1
    elif ! grep -q -E "$reason" "$log"; then
        note "check $name: fails on $input, but not for the reason it was built for (log $log)"
        status=1
    else
        note "check $name: fails on $input as required"
    fi
}

unbuilt() {
    note "check $1: could not run, the bad input was not built ($2)"
    status=1
}

# Snapshot
for path in 1_2_yosys.v 3_place.odb 3_place.sdc; do
    if [ ! -f "$snapshot/$path" ]; then
        echo "check_failures: $snapshot/$path not found"
        echo "FAIL"
        exit 1
    fi
done

# ----------------------------------------------------------------------
# xprop
# ----------------------------------------------------------------------

# The committed RTL, with coef_valid left out of its register's reset
rtl_copy=$work/xprop_rtl
rm -rf "$rtl_copy"
mkdir -p "$rtl_copy"
if git archive HEAD design.json rtl | tar -x -C "$rtl_copy" \
    && [ "$(grep -c "coef_valid <= 1'b0;" "$rtl_copy/rtl/coef_output.v")" -eq 1 ] \
    && sed -i "/coef_valid <= 1'b0;/d" "$rtl_copy/rtl/coef_output.v"; then
    files=$(cd "$rtl_copy" && python3 -c '
import json, os
print(" ".join(os.path.abspath(name) for name in json.load(open("design.json"))["files"]))')
    expect_fail xprop "RTL with coef_valid out of reset" '^XPROP coef_valid is' 1800 \
        env XPROP_RTL="$files" "${make_check[@]}" xprop
else
    unbuilt xprop "RTL with coef_valid out of reset"
fi

# ----------------------------------------------------------------------
# check-gating
# ----------------------------------------------------------------------

# Each ICG becomes a buffer from its CLK to its GCLK
ungated=$work/ungated.v
if python3 - "$snapshot/1_2_yosys.v" "$ungated" <<'EOF'
import re
import sys

GATE = re.compile(r"ICGx\w*_ASAP7_75t_(\w+)\s+(\S+)\s*\(\s*\.CLK\(([^()]*)\),\s*\.ENA\([^()]*\),"
                  r"\s*\.GCLK\(([^()]*)\),\s*\.SE\([^()]*\)\s*\);")

text = open(sys.argv[1]).read()
gates = len(re.findall(r"\bICGx\w*_ASAP7_75t_\w+\s", text))
text, swapped = GATE.subn(lambda match: "BUFx2_ASAP7_75t_%s %s (\n    .A(%s),\n    .Y(%s)\n  );"
                          % match.groups(), text)
print("%d of %d clock gates replaced by buffers" % (swapped, gates))
if swapped == 0 or swapped != gates:
    sys.exit(1)
open(sys.argv[2], "w").write(text)
EOF
then
    expect_fail gating "netlist with every ICG a buffer" '^FIGURE clock_gated_pct [0-8]?[0-9]\.[0-9]+$' 1800 \
        "${make_check[@]}" check-gating NETLIST="$ungated"
else
    unbuilt gating "netlist with every ICG a buffer"
fi

# ----------------------------------------------------------------------
# check-vt
# ----------------------------------------------------------------------

# Every LVT and RVT cell swapped for its SLVT twin
all_slvt=$work/all_slvt.odb
cat > "$work/all_slvt.tcl" <<'EOF'
read_db $::env(BAD_IN)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
        continue
    }
    set twin [$db findMaster ${stem}SL]
    if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
        puts stderr "no SLVT twin for [$inst getName] ([$master getName])"
        exit 1
    }
    incr swapped
}
puts "$swapped cells swapped to SLVT"
write_db $::env(BAD_OUT)
EOF
rm -f "$all_slvt"
BAD_IN=$snapshot/3_place.odb BAD_OUT=$all_slvt "${openroad_run[@]}" "$work/all_slvt.tcl" > "$work/all_slvt.log" 2>&1
if [ -f "$all_slvt" ]; then
    expect_fail vt "placement with every cell SLVT" '^FIGURE slvt_pct 100\.00$' 1800 \
        "${make_check[@]}" check-vt VT_DB="$all_slvt"
else
    unbuilt vt "placement with every cell SLVT, log $work/all_slvt.log"
fi

# ----------------------------------------------------------------------
# report-clock
# ----------------------------------------------------------------------

# Constraints that define no clock, so no arrival can be reported
no_clock_sdc=$work/no_clock.sdc
grep -v -E '^(create_clock|create_generated_clock)' "$snapshot/3_place.sdc" > "$no_clock_sdc"
expect_fail clock "constraints without clk_core" 'report_clock: clk_core is not defined' 1800 \
    "${make_check[@]}" report-clock CLOCK_DB="$snapshot/3_place.odb" CLOCK_SDC="$no_clock_sdc"

# ----------------------------------------------------------------------
# check-floorplan
# ----------------------------------------------------------------------

# The last flop of chain 1 moved to the end of chain 0, which makes chain
# 0 one flop longer and chain 1 one shorter
long_chain=$work/long_chain.odb
cat > "$work/long_chain.tcl" <<'EOF'
read_db $::env(BAD_IN)

# The input pin, on the chain's side, of the gate that ends a chain and
# the flop that drives it, found from the port back through the port
# buffer and the gate (each on pin A)
proc chain_end {chain} {
    set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
    set input ""
    for {set hop 0} {$hop < 4} {incr hop} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        if {[regexp {^(SDF|DLL)} [[$driver getMaster] getName]]} {
            if {$input ne ""} {
                return [list $input $driver]
            }
            break
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    puts stderr "no gated end on chain $chain"
    exit 1
}

lassign [chain_end 0] end_zero last_zero
lassign [chain_end 1] end_one last_one
set shift_in   [$last_one findITerm SI]
set before     [$shift_in getNet]
set after_one  [[$last_one findITerm QN] getNet]
set after_zero [[$last_zero findITerm QN] getNet]

$shift_in disconnect
$shift_in connect $after_zero
$end_one disconnect
$end_one connect $before
$end_zero disconnect
$end_zero connect $after_one
puts "[$last_one getName] moved behind [$last_zero getName]"
write_db $::env(BAD_OUT)
EOF

# The check reads the outline report of the floorplan stage, which the
# snapshot does not hold. It is written again from the snapshot's
# synthesis netlist, as the floorplan stage writes it.
cat > "$work/floorplan_size.tcl" <<'EOF'
foreach lef $::env(BAD_LEFS) {
    read_lef $lef
}
read_verilog $::env(BAD_IN)
link_design muscovite
set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set report [open $::env(BAD_OUT) w]
puts $report [format "%-24s %12.1f um2" "standard cell area" $cell_area]
puts $report [format "%-24s %12.1f um2" "macro area" $macro_area]
close $report
EOF

lefs=$flow_home/platforms/asap7/lef
size_report=$work/flow/reports/asap7/muscovite/bad_inputs/2_floorplan_size.rpt
rm -f "$long_chain" "$size_report"
mkdir -p "$(dirname "$size_report")"
BAD_IN=$snapshot/3_place.odb BAD_OUT=$long_chain "${openroad_run[@]}" "$work/long_chain.tcl" > "$work/long_chain.log" 2>&1
BAD_IN=$snapshot/1_2_yosys.v BAD_OUT=$size_report \
    BAD_LEFS="$lefs/asap7_tech_1x_201209.lef $lefs/asap7sc7p5t_28_R_1x_220121a.lef
              $lefs/asap7sc7p5t_28_L_1x_220121a.lef $lefs/asap7sc7p5t_28_SL_1x_220121a.lef
              $lefs/fakeram_256x128.lef $lefs/fakeram_256x64.lef" \
    "${openroad_run[@]}" "$work/floorplan_size.tcl" > "$work/floorplan_size.log" 2>&1
if [ -f "$long_chain" ] && [ -f "$size_report" ]; then
    expect_fail floorplan "placement with chain 0 one flop longer" '^FAIL +scan chains +.*lengths differ' 1800 \
        "${make_check[@]}" check-floorplan CHECK_DESIGN="$long_chain"
else
    unbuilt floorplan "placement with chain 0 one flop longer, logs in $work"
fi

# The placement with its die 4.428 um wider and 2.970 um taller, the
# outline that run r18's sized floorplan gave
wide_die=$work/wide_die.odb
cat > "$work/wide_die.tcl" <<'EOF'
read_db $::env(BAD_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] \
    [expr {[$die xMax] + [ord::microns_to_dbu 4.428]}] [expr {[$die yMax] + [ord::microns_to_dbu 2.970]}]]
write_db $::env(BAD_OUT)
EOF
rm -f "$wide_die"
BAD_IN=$snapshot/3_place.odb BAD_OUT=$wide_die "${openroad_run[@]}" "$work/wide_die.tcl" > "$work/wide_die.log" 2>&1
if [ -f "$wide_die" ] && [ -f "$size_report" ]; then
    expect_fail floorplan_outline "placement with a die of 230.040 x 145.530 um" '^FAIL +outline +.*die 230.040 x 145.530' 1800 \
        "${make_check[@]}" check-floorplan CHECK_DESIGN="$wide_die"
else
    unbuilt floorplan_outline "placement with a wider die, logs in $work"
fi

# The starting utilization held to 50%, below the start of either cell
# set, with the open items stripped of the row that would list it as a
# miss
unlisted=$work/pending_unlisted
grep -v '^start-utilization ' "$root/signoff/pending" > "$unlisted"
if [ -f "$size_report" ]; then
    expect_fail floorplan_ceiling "a 50% ceiling on the starting utilization" '^FAIL +utilization +.*at most 50%' 1800 \
        "${make_check[@]}" check-floorplan CHECK_DESIGN="$snapshot/3_place.odb" CHECK_PENDING="$unlisted" \
        FLOORPLAN_UTILIZATION_MAX=0.50
else
    unbuilt floorplan_ceiling "no outline report of the floorplan stage in $work"
fi

# The starting utilization held to 60%, above the start of either cell
# set, while the open items list it as a miss, so that the listed item
# passes and the listing fails
listed=$work/pending_listed
cp "$unlisted" "$listed"
echo "start-utilization listed as a miss for this case" >> "$listed"
if [ -f "$size_report" ]; then
    expect_fail floorplan_listed "a 60% ceiling with a start-utilization row" '^FAIL +utilization +.*passes, but signoff/pending lists it' 1800 \
        "${make_check[@]}" check-floorplan CHECK_DESIGN="$snapshot/3_place.odb" CHECK_PENDING="$listed" \
        FLOORPLAN_UTILIZATION_MAX=0.60
else
    unbuilt floorplan_listed "no outline report of the floorplan stage in $work"
fi

# The chain plan of the global placement, which CI checks in place of
# stitched chains, with the last flop of chain 1 moved to the end of chain
# 0. The snapshot's chain file is that plan, since the stitcher writes the
# chains of its plan.
long_plan=$work/long_plan.txt
rm -f "$long_plan"
if [ -f "$snapshot/3_3_place_gp_unstitched.odb" ] && [ -f "$size_report" ] \
    && python3 - "$snapshot/scan_chains.txt" "$long_plan" <<'EOF'
import sys

chains = {}
for line in open(sys.argv[1]):
    if not line.startswith("#"):
        chain, position, element, kind, clock = line.split()
        chains.setdefault(int(chain), []).append((element, kind, clock))
moved = chains[1].pop(-2)
if moved[1] != "flop":
    sys.exit(1)
chains[0].insert(-1, moved)
with open(sys.argv[2], "w") as plan:
    plan.write("# chain position element kind clock\n")
    for chain in sorted(chains):
        for position, (element, kind, clock) in enumerate(chains[chain]):
            plan.write("%d %d %s %s %s\n" % (chain, position, element, kind, clock))
print("%s moved to the end of chain 0" % moved[0])
EOF
then
    expect_fail floorplan_plan "chain plan with chain 0 one flop longer" '^FAIL +scan chains +lengths differ by 2' 1800 \
        "${make_check[@]}" check-floorplan CHECK_DESIGN="$snapshot/3_3_place_gp_unstitched.odb" CHECK_PLAN="$long_plan"
else
    unbuilt floorplan_plan "chain plan with chain 0 one flop longer, from $snapshot/scan_chains.txt"
fi

# ----------------------------------------------------------------------
# check-power
# ----------------------------------------------------------------------

# The checkout's own tree, from which the inputs were built, with the full-load
# run written again by the model on four links of eight (LINK_EN 0x0F0F).
# The partial run cannot take the full-load vectors instead, because its
# window would then close before the symbol after the occasion that opens
# it. Work files of earlier runs are kept, since the check rebuilds only
# what changed.
power_source=$work/power_source
rm -rf "$power_source"
mkdir -p "$power_source"
if git archive HEAD design.json rtl tb tests/cases model | tar -x -C "$power_source" \
    && (cd "$power_source" && python3 -c '
import sys
sys.path.insert(0, ".")
from model import make_cases
make_cases.Run.configure.__defaults__ = (0x0F0F,)
make_cases.workload().save("tests/cases")') \
    && grep -q -x 00000f0f "$power_source/tests/cases/workload/program.hex"; then
    expect_fail power "full-load run on four links" \
        '^FIGURE power_partial_pct (4[5-9]|[5-9][0-9]|[1-9][0-9][0-9]+)\.[0-9]+$' 7200 \
        "${make_check[@]}" check-power POWER_DB="$snapshot/3_place.odb" POWER_SDC="$snapshot/3_place.sdc" \
        POWER_SOURCE="$power_source"
else
    unbuilt power "full-load run on four links"
fi

# ----------------------------------------------------------------------
# check-ir
# ----------------------------------------------------------------------

# The activity of check-power's full-load run on the snapshot, with every
# synthesized cell renamed as another synthesis run would number it
renamed_saif=$work/renamed.saif
rm -f "$renamed_saif"
if [ -f "$work/power/workload.saif" ] \
    && sed -E 's/^(\s*\(INSTANCE )_([0-9]+)_$/\1_9\2_/' "$work/power/workload.saif" > "$renamed_saif" \
    && ! cmp -s "$work/power/workload.saif" "$renamed_saif"; then
    expect_fail ir "activity with the cells renamed" '^check_ir: .* covers only' 1800 \
        "${make_check[@]}" check-ir IR_DB="$snapshot/3_place.odb" IR_SDC="$snapshot/3_place.sdc" IR_SAIF="$renamed_saif"
else
    unbuilt ir "activity with the cells renamed, from $work/power/workload.saif"
fi

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

echo
printf '%s\n' "${summary[@]}"
exit $status

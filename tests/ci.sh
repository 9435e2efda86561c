#!/bin/bash
# ----------------------------------------------------------------------
# ci.sh    Continuous-integration steps and their summary
# ----------------------------------------------------------------------

set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
logs=build/ci
results=build/flow/results/asap7/muscovite/base

# Thread counts are fixed, so that runs repeat, and never add up to more
# than the 15 cores: flow 8, function checks 6 and model test 1; after
# stitching, once the function checks have ended (they take about 9
# minutes, the flow to stitching about 16), the early run 13 and the plan
# and constraint checks 1 each. The flow keeps the implementation's 8,
# since its stage hashes include the count. CI_FLOW_CORES,
# CI_FUNCTION_CORES and CI_EARLY_CORES lower them for a run on a busy
# machine.
flow_cores=${CI_FLOW_CORES:-8}
function_cores=${CI_FUNCTION_CORES:-6}
early_cores=${CI_EARLY_CORES:-13}

passed=0
failed=0
record() {
    if [ "$2" -eq 0 ]; then
        echo "PASS $1"
        passed=$((passed + 1))
    else
        echo "FAIL $1 (see $3)"
        failed=$((failed + 1))
    fi
}

# Steps beside the flow
python3 model/test_model.py > $logs/model.log 2>&1 &
model_job=$!
signoff run -j $function_cores signoff/muscovite.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff_ci > $logs/function.log 2>&1 &
function_job=$!

# Flow to global placement. Its constraint, macro and supply checks run
# on the stitched global placement below, beside the early run, rather
# than on the open chains in the flow's critical path (about 50 s).
make global NUM_CORES=$flow_cores GLOBAL_CHECK=0 > $logs/flow.log 2>&1
flow_status=$?
record flow $flow_status $logs/flow.log

wait $model_job
record model $? $logs/model.log

if [ $flow_status -eq 0 ]; then
    # Floorplan and scan targets on the global placement, with the chains
    # of the stitcher's plan
    (make scan-plan NUM_CORES=1 \
        && make check-floorplan NUM_CORES=1 CHECK_DESIGN=$results/3_3_place_gp_unstitched.odb \
            CHECK_PLAN=$results/scan_plan.txt) > $logs/floorplan.log 2>&1 &
    floorplan_job=$!

    # The scan ports reach no flop before stitching, so the constraint
    # checks and the early sign-off run read the stitched global placement
    make scan NUM_CORES=$flow_cores > $logs/scan.log 2>&1
    scan_status=$?
    record scan $scan_status $logs/scan.log
    # The early run takes the function checks' threads
    wait $function_job
    function_status=$?
    if [ $scan_status -eq 0 ]; then
        make flow-check NUM_CORES=1 > $logs/scan_constraints.log 2>&1 &
        constraints_job=$!
        make signoff-early NUM_CORES=$flow_cores EARLY_STAGE=scan SIGNOFF_CORES=$early_cores EARLY_OUT=build/signoff_early_ci \
            > $logs/early.log 2>&1
        status=$?
        grep -q "^SIGNOFF PARTIAL" $logs/early.log || status=1
        record early $status $logs/early.log
        wait $constraints_job
        record scan-constraints $? $logs/scan_constraints.log
    else
        record early 1 "the scan log"
        record scan-constraints 1 "the scan log"
    fi

    wait $floorplan_job
    record floorplan $? $logs/floorplan.log
    # Misses that the open items list, which the floorplan check prints
    # and does not fail on
    grep "^MISS" $logs/floorplan.log | sed 's/^/  listed /'
else
    record floorplan 1 "the flow log"
    record scan 1 "the flow log"
    record early 1 "the flow log"
    record scan-constraints 1 "the flow log"
fi

# Function checks
if [ -z "${function_status:-}" ]; then
    wait $function_job
    function_status=$?
fi
status=$function_status
grep -q "^SIGNOFF PARTIAL" $logs/function.log || status=1
record function $status $logs/function.log

for log in $logs/function.log $logs/early.log; do
    [ -f $log ] && grep -E "^(PASS|FAIL|SIGNOFF)" $log
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

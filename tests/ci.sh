#!/bin/bash
# ----------------------------------------------------------------------
# ci.sh    Continuous-integration steps and their summary
# ----------------------------------------------------------------------

set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
logs=build/ci

# Steps that run side by side with the flow
signoff run signoff/muscovite.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci \
    > $logs/function.log 2>&1 &
function_job=$!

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

# Reference model, tables and vectors against their generators
python3 model/test_model.py > $logs/model.log 2>&1
record model $? $logs/model.log

# Flow to legal placement: the constraint, macro and supply checks after
# global placement, scan stitching, detailed placement. The floorplan check
# needs legal cells and stitched chains, so it reads the detailed placement.
make place > $logs/flow.log 2>&1
flow_status=$?
record flow $flow_status $logs/flow.log

# Placed design against the floorplan and scan targets
if [ $flow_status -eq 0 ]; then
    make check-floorplan > $logs/floorplan.log 2>&1
    record floorplan $? $logs/floorplan.log
    signoff run signoff/muscovite.toml --early build/flow/results/asap7/muscovite/base/3_place.odb \
        --out build/signoff_early_ci > $logs/early.log 2>&1
    status=$?
    grep -q "^SIGNOFF PARTIAL" $logs/early.log || status=1
    record early $status $logs/early.log
else
    record floorplan 1 "the flow log"
    record early 1 "the flow log"
fi

# Function checks
wait $function_job
status=$?
grep -q "^SIGNOFF PARTIAL" $logs/function.log || status=1
record function $status $logs/function.log

for log in $logs/function.log $logs/early.log; do
    [ -f $log ] && grep -E "^(PASS|FAIL|SIGNOFF)" $log
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/bin/bash
# ----------------------------------------------------------------------
# bad_input.sh    Scan check on broken chains, expected to fail
# ----------------------------------------------------------------------

set -uo pipefail

cd "$(dirname "$0")/../.."
[ $# -eq 2 ] || { echo "usage: $0 NETLIST CHAINS"; exit 2; }
netlist=$(realpath "$1")
chains=$(realpath "$2")
out=${SCAN_BAD_DIR:-build/checks/scan/bad}
mkdir -p "$out"

fail() {
    echo "bad_input: $1"
    echo "FAIL"
    exit 1
}

[ -f "$netlist" ] || fail "$netlist not found"
[ -f "$chains" ] || fail "$chains not found"

# Instance name of the chain file as a sed pattern of the netlist's
# escaped identifier
instance_pattern() {
    local name=${1//\\/}
    local pattern
    pattern=$(printf '%s' "$name" | sed 's/[][\.*^$/]/\\&/g')
    if [[ $name =~ ^[A-Za-z_][A-Za-z0-9_\$]*$ ]]; then
        printf ' %s *(' "$pattern"
    else
        printf ' \\\\%s  *(' "$pattern"
    fi
}

flop_of() {
    awk -v chain="$1" -v index_wanted="$2" \
        '$1 == chain && $4 == "flop" { count++; if (count == index_wanted) print $3 }' "$chains"
}

# ----------------------------------------------------------------------
# Short chain
# ----------------------------------------------------------------------

# The flop in the middle of chain 5 takes the scan input of the flop ten
# places before it, which leaves the chain ten flops short
middle=$(awk '$1 == 5 && $4 == "flop"' "$chains" | wc -l)
middle=$((middle / 2))
target=$(flop_of 5 $middle)
source=$(flop_of 5 $((middle - 10)))
[ -n "$target" ] && [ -n "$source" ] || fail "chain 5 has no flops $middle and $((middle - 10))"
source_net=$(sed -n "/$(instance_pattern "$source")/,/;\$/ s/.*\.SI(\([^)]*\)).*/\1/p" "$netlist")
[ -n "$source_net" ] || fail "no SI net of $source in $netlist"
replacement=$(printf '%s' "$source_net" | sed 's/[\&/]/\\&/g')
sed "/$(instance_pattern "$target")/,/;\$/ s/\.SI([^)]*)/.SI($replacement)/" "$netlist" > "$out/short_chain.v"
changed=$(diff "$netlist" "$out/short_chain.v" | grep -c '^>')
[ "$changed" -eq 1 ] || fail "$changed lines changed in the short-chain netlist, not 1"
echo "short chain: SI of $target moved to $source_net"

# ----------------------------------------------------------------------
# Wrong lengths
# ----------------------------------------------------------------------

# The last flop of chain 9 is listed as the first of chain 10, so the file
# gives chain 9 one flop too few and chain 10 one too many
moved=$(flop_of 9 $(awk '$1 == 9 && $4 == "flop"' "$chains" | wc -l))
[ -n "$moved" ] || fail "chain 9 has no flops"
MOVED=$moved awk '
    $1 == 9 && $3 == ENVIRON["MOVED"] { next }
    $1 == 9 && $4 == "port" && $2 > 0 { $2 = $2 - 1 }
    $1 == 10 && $2 == 1 { print "10 1 " ENVIRON["MOVED"] " flop clk_core" }
    $1 == 10 && $2 > 0 { $2 = $2 + 1 }
    { print }
' "$chains" > "$out/wrong_lengths.txt"
echo "wrong lengths: $moved moved from the end of chain 9 to the head of chain 10"

# ----------------------------------------------------------------------
# Checks, all expected to fail
# ----------------------------------------------------------------------

python3 scripts/check_scan.py --netlist "$out/short_chain.v" --chains "$chains" \
    --work "$out/short_chain" > "$out/short_chain.log" 2>&1 &
short_job=$!
python3 scripts/check_scan.py --netlist "$netlist" --chains "$out/wrong_lengths.txt" \
    --work "$out/wrong_lengths" > "$out/wrong_lengths.log" 2>&1 &
lengths_job=$!
wait $short_job
short_status=$?
wait $lengths_job
lengths_status=$?

status=0
for case in short_chain:$short_status:5 wrong_lengths:$lengths_status:9,10; do
    IFS=: read -r name code expected <<< "$case"
    echo "---- $name (exit $code)"
    grep -v -E '^(models|compile|shift) ' "$out/$name.log"
    verdict=$(tail -n 1 "$out/$name.log")
    failing=$(awk '$NF == "FAIL" && $1 ~ /^[0-9]+$/ { printf "%s%s", sep, $1; sep = "," }' "$out/$name.log")
    if [ "$code" -eq 0 ] || [ "$verdict" != "FAIL" ] || [ "$failing" != "$expected" ]; then
        echo "$name: expected FAIL on chains $expected, got $verdict on chains '$failing'"
        status=1
    fi
done
[ $status -eq 0 ] || fail "a broken input was not caught as expected"
echo "PASS"

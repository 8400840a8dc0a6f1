#!/usr/bin/env bash
# Scan shift check on faulty netlists

set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${SCAN_WORK:-$root/build/simcheck/scan}
top_netlist=${SCAN_TOP_NETLIST:-$root/build/engine/results/ihp-sg13g2/engine/base/6_final.v}
slice_netlist=${SCAN_SLICE_NETLIST:-$root/build/slice/views/mig_slice.v}
faults=$work-faults
failures=0
mkdir -p "$faults"

# run the check on a netlist pair and keep its log
run_check() {
    local tag=$1 top=$2 slice=$3
    local status=0
    env SCAN_TAG=$tag SCAN_WORK="$work" SCAN_TOP_NETLIST="$top" SCAN_SLICE_NETLIST="$slice" \
        bash "$root/checks/scan_shift.sh" > "$faults/$tag.log" 2>&1 || status=$?
    grep -E '^scan: FAIL|^SCAN |^scan_chains: FAIL|^scan_shift: (pass|FAIL)' "$faults/$tag.log"
    return $status
}

# count the chains that the simulation itself found broken, whatever the trace said
simulated_failures() {
    grep -cE '^scan: FAIL chain [0-9]+: (nothing known came out|out after [0-9]+ cycles, traced length -?[0-9]+, [1-9][0-9]* of)' \
        "$work-$1/sim.log" || true
}

# tie scan_in[17] low where it enters the top
cp "$top_netlist" "$faults/tied_top.v"
sed -i 's/(\.A(scan_in\[17\]),/(.A(1'"'"'b0),/' "$faults/tied_top.v"
changed=$(diff "$top_netlist" "$faults/tied_top.v" | grep -c '^>' || true)
[ "$changed" = 1 ] || { echo "bad_input: FAIL, expected one changed line for the tied scan_in[17], found $changed"; exit 1; }
echo "bad_input: scan_in[17] tied low: $(diff "$top_netlist" "$faults/tied_top.v" | grep '^>')"
status=0
run_check tied "$faults/tied_top.v" "$slice_netlist" || status=$?
broken=$(simulated_failures tied)
if [ $status -ne 0 ] && [ "$broken" = 1 ] && grep -q '^scan: FAIL chain 17:' "$work-tied/sim.log"; then
    echo "bad_input: pass, the check fails on chain 17 alone (exit $status)"
else
    echo "bad_input: FAIL, the tied scan_in[17] gave exit $status and $broken failing chains in simulation"
    failures=$((failures + 1))
fi

# disconnect the scan input of the 500th scan flop in the slice, which breaks one chain in each copy
cp "$slice_netlist" "$faults/open_slice.v"
line=$(grep -n '\.SCD(' "$faults/open_slice.v" | sed -n 500p | cut -d: -f1)
[ -n "$line" ] || { echo "bad_input: FAIL, the slice netlist has fewer than 500 scan inputs"; exit 1; }
sed -i "${line}s/\.SCD([^)]*)/.SCD()/" "$faults/open_slice.v"
echo "bad_input: slice scan input opened at line $line: $(sed -n "${line}p" "$faults/open_slice.v")"
status=0
run_check open "$top_netlist" "$faults/open_slice.v" || status=$?
broken=$(simulated_failures open)
if [ $status -ne 0 ] && [ "$broken" = 4 ]; then
    echo "bad_input: pass, the check fails on one chain of each slice (exit $status)"
else
    echo "bad_input: FAIL, the open scan input gave exit $status and $broken failing chains in simulation"
    failures=$((failures + 1))
fi

echo "bad_input: $((2 - failures)) passed, $failures failed"
[ $failures -eq 0 ]

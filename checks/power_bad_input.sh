#!/usr/bin/env bash
# Idle power check on faulty inputs

set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
work=${POWER_WORK:-$root/build/simcheck/power}-busy
failures=0
mkdir -p "$work"

# take the idle figure from the workload's load window, which the check must refuse
echo "power_bad_input: idle window taken from load_start_ns to load_end_ns of the workload run"
status=0
env POWER_WORK="$work" POWER_IDLE_TEST=workload POWER_IDLE_FROM=load_start_ns POWER_IDLE_TO=load_end_ns \
    bash "$root/checks/power_ratio.sh" > "$work/check.log" 2>&1 || status=$?
grep -E '^FIGURE|^power_ratio: (total|pass|FAIL)' "$work/check.log"
ratio=$(awk '$1 == "FIGURE" && $2 == "power_idle_ratio" { print $3 }' "$work/check.log")
if [ $status -ne 0 ] && [ -n "$ratio" ] && awk -v r="$ratio" 'BEGIN { exit !(r > 0.9) }'; then
    echo "power_bad_input: pass, the check fails with a busy idle window (ratio $ratio, exit $status)"
else
    echo "power_bad_input: FAIL, the check gave exit $status and ratio ${ratio:-none} on a busy idle window"
    failures=$((failures + 1))
fi

# Run the summary on a faulty copy of that run's power report. It must fail with the
# given message and print no figure.
report=$work/workload_power.log
summary_must_fail() {
    local name=$1 expected=$2 log=$work/summary_$1.log status=0
    python3 "$root/checks/power_summary.py" "$work/report_$name.log" "$work/report_$name.log" --limit 0.15 \
        > "$log" 2>&1 || status=$?
    grep '^power_ratio: FAIL' "$log"
    if [ $status -ne 0 ] && grep -q "^power_ratio: FAIL, .*$expected" "$log" && ! grep -q '^FIGURE' "$log"; then
        echo "power_bad_input: pass, the summary fails on the report $name (exit $status)"
    else
        echo "power_bad_input: FAIL, the summary gave exit $status on the report $name"
        failures=$((failures + 1))
    fi
}

if [ -s "$report" ] && grep -q '^POWER .* clock_tree ' "$report" && grep -q '^GATES ' "$report"; then
    # drop the split kinds, as a report from before the split would give them
    grep -vE '^POWER +[a-z_0-9]+ +(clock_tree|clock_buffer|logic|repair_buffer) ' "$report" > "$work/report_without_split.log"
    echo "power_bad_input: power report without the split kinds, $(grep -c '^POWER ' "$work/report_without_split.log") of $(grep -c '^POWER ' "$report") lines kept"
    summary_must_fail without_split 'has no POWER line for top clock_tree'

    # drop the gate lines, as a report from before the gate split would give them
    grep -v '^GATES ' "$report" > "$work/report_without_gates.log"
    echo "power_bad_input: power report without the GATES lines, $(grep -c '^GATES ' "$report") lines dropped"
    summary_must_fail without_gates 'has no GATES line for top register'

    # give the top's gated registers a power that is not a number
    sed -E 's/^(REGISTERS +top +gated +cells +[0-9]+ +total +)[^ ]+/\1-nan/' "$report" > "$work/report_nan.log"
    echo "power_bad_input: $(grep -E '^REGISTERS +top +gated ' "$work/report_nan.log")"
    summary_must_fail nan 'cannot be read at total -nan'

    # cut the last GATES line short after its count, as a run stopped while writing would
    last=$(grep -n '^GATES ' "$report" | tail -n 1 | cut -d: -f1)
    sed -E "${last}s/ +total +[^ ]+\$//" "$report" > "$work/report_cut.log"
    echo "power_bad_input: $(sed -n "${last}p" "$work/report_cut.log")"
    summary_must_fail cut 'gives no total for u_slice3 unit gates'
else
    echo "power_bad_input: FAIL, $report holds no split or GATES lines, so the report faults cannot be made"
    failures=$((failures + 4))
fi

echo "power_bad_input: $((5 - failures)) passed, $failures failed"
[ $failures -eq 0 ]

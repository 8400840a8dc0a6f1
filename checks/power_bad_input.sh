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

# Drop the split kinds from that run's power report, as a report from before the
# split would give them. The summary must refuse it.
report=$work/workload_power.log
old_report=$work/report_without_split.log
if [ -s "$report" ] && grep -q '^POWER .* clock_tree ' "$report"; then
    grep -vE '^POWER +[a-z_0-9]+ +(clock_tree|clock_buffer|logic|repair_buffer) ' "$report" > "$old_report"
    echo "power_bad_input: power report without the split kinds, $(grep -c '^POWER ' "$old_report") of $(grep -c '^POWER ' "$report") lines kept"
    status=0
    python3 "$root/checks/power_summary.py" "$old_report" "$old_report" --limit 0.15 > "$work/summary_without_split.log" 2>&1 \
        || status=$?
    grep '^power_ratio: FAIL' "$work/summary_without_split.log"
    if [ $status -ne 0 ] && grep -q '^power_ratio: FAIL, .* has no POWER line for top clock_tree' "$work/summary_without_split.log" \
        && ! grep -q '^FIGURE' "$work/summary_without_split.log"; then
        echo "power_bad_input: pass, the summary fails on a report without the split (exit $status)"
    else
        echo "power_bad_input: FAIL, the summary gave exit $status on a report without the split"
        failures=$((failures + 1))
    fi
else
    echo "power_bad_input: FAIL, $report holds no split to drop, so the second fault cannot be made"
    failures=$((failures + 1))
fi

echo "power_bad_input: $((2 - failures)) passed, $failures failed"
[ $failures -eq 0 ]

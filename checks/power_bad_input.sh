#!/usr/bin/env bash
# Idle power check on a busy window

set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
work=${POWER_WORK:-/var/cache/mig-build/simcheck/power}-busy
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
    exit 1
fi

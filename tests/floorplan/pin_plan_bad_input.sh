#!/usr/bin/env bash
# Pin plan check on faulty plans
#
# Usage: pin_plan_bad_input.sh CHECK LAYOUT PLAN
# CHECK is the check script, LAYOUT the placed layout it reads and PLAN the level's
# pin plan. The check runs on the layout as built with the plan, with clk_core moved
# one track along its edge, and with the row of scan_en left out.

set -euo pipefail
check=$1
layout=$2
plan=$3
work=${FPCHECK_DIR:-$(dirname "$layout")/pin_plan_check}
runner=${PNR_EXE:-openroad}
mkdir -p "$work"

run_check() {
    local status=0
    PLACED_DESIGN=$layout PIN_PLAN=$1 \
        "$runner" -no_init -exit -threads 4 "$check" > "$2" 2>&1 || status=$?
    grep '^floorplan: \(pass\|FAIL\) *pin plan\|^floorplan: .*\(planned .*found\|has no row\)' "$2" || true
    return $status
}

# check the layout against the plan as committed, which must pass
echo "pin_plan_bad_input: checking $layout against $plan"
run_check "$plan" "$work/good.log" || true
if ! grep -q '^floorplan: pass *pin plan' "$work/good.log"; then
    echo "pin_plan_bad_input: FAIL, $layout does not match $plan, so the faults below prove nothing"
    exit 1
fi

# move clk_core by one track along its edge
moved=$work/pin_plan_moved.tsv
awk -F'\t' -v OFS='\t' '
    $1 == "clk_core" && ($3 == "south" || $3 == "north") { $5 = sprintf("%.2f", $5 + 0.48) }
    $1 == "clk_core" && ($3 == "west" || $3 == "east") { $6 = sprintf("%.2f", $6 + 0.42) }
    { print }' "$plan" > "$moved"
changed=$(diff "$plan" "$moved" | grep -c '^>' || true)
if [ "$changed" != 1 ]; then
    echo "pin_plan_bad_input: FAIL, expected one changed row in $moved, found $changed"
    exit 1
fi
echo "pin_plan_bad_input: checking with clk_core moved: $(diff "$plan" "$moved" | grep '^>')"
status=0
run_check "$moved" "$work/moved.log" || status=$?
if [ $status -ne 0 ] && grep -q '^floorplan: FAIL *pin plan' "$work/moved.log" \
    && grep -q 'clk_core planned' "$work/moved.log"; then
    echo "pin_plan_bad_input: pass, the check fails on the moved clk_core (exit $status)"
else
    echo "pin_plan_bad_input: FAIL, the check did not catch the moved clk_core (exit $status)"
    exit 1
fi

# leave out the row of scan_en
dropped=$work/pin_plan_dropped.tsv
awk -F'\t' '$1 != "scan_en"' "$plan" > "$dropped"
removed=$(diff "$plan" "$dropped" | grep -c '^<' || true)
if [ "$removed" != 1 ]; then
    echo "pin_plan_bad_input: FAIL, expected one row left out of $dropped, found $removed"
    exit 1
fi
echo "pin_plan_bad_input: checking with the row of scan_en left out"
status=0
run_check "$dropped" "$work/dropped.log" || status=$?
if [ $status -ne 0 ] && grep -q '^floorplan: FAIL *pin plan' "$work/dropped.log" \
    && grep -q 'scan_en has no row' "$work/dropped.log"; then
    echo "pin_plan_bad_input: pass, the check fails without the row of scan_en (exit $status)"
else
    echo "pin_plan_bad_input: FAIL, the check did not catch the missing row of scan_en (exit $status)"
    exit 1
fi

#!/usr/bin/env bash
# Floorplan check on a faulty placement

set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
good=${1:-$root/build/slice/placed.def}
work=${FPCHECK_DIR:-$root/build/fpcheck}
mkdir -p "$work"
bad=$work/placed_bad.def

run_check() {
    local status=0
    DESIGN_CONFIG=$root/flow/slice/config.mk \
    PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/ihp-sg13g2} \
    PLACED_DESIGN=$1 \
        openroad -no_init -exit -threads 4 "$root/flow/scripts/check_floorplan.tcl" > "$2" 2>&1 || status=$?
    grep '^floorplan:' "$2" || true
    return $status
}

# check the placement as built, where the SRAM orientations must pass
echo "bad_input: checking $good"
run_check "$good" "$work/good.log" || true
if ! grep -q '^floorplan: pass SRAM orientation' "$work/good.log"; then
    echo "bad_input: FAIL, the orientations of $good do not pass, so the fault below proves nothing"
    exit 1
fi

# turn the first mirrored SRAM back to R0, so its pins face away from its partner
awk 'done == 0 && /RM_IHPSG13_.* \+ (FIXED|PLACED) .* FS ;$/ { sub(/ FS ;$/, " N ;"); done = 1 } { print }' \
    "$good" > "$bad"
changed=$(diff "$good" "$bad" | grep -c '^>' || true)
if [ "$changed" != 1 ]; then
    echo "bad_input: FAIL, expected one changed line in $bad, found $changed"
    exit 1
fi
echo "bad_input: checking $bad with one SRAM turned: $(diff "$good" "$bad" | grep '^>')"

# the check must exit non-zero and name the orientation
status=0
run_check "$bad" "$work/bad.log" || status=$?
if [ $status -ne 0 ] && grep -q '^floorplan: FAIL SRAM orientation' "$work/bad.log"; then
    echo "bad_input: pass, the check fails on the turned SRAM (exit $status)"
else
    echo "bad_input: FAIL, the check did not catch the turned SRAM (exit $status)"
    exit 1
fi

#!/usr/bin/env bash
# Review bench on a faulty netlist

set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${REVIEW_BAD_WORK:-$root/build/simcheck/review-bad}
fault=$root/tests/faults/edge_read_after_event.patch

# synthesize the top from a copy of the RTL with the planted fault
echo "gates_bad_input: planting $(basename "$fault")"
rm -rf "$work"
mkdir -p "$work"
cp -r "$root/rtl" "$work/rtl"
patch -d "$work" -p1 --no-backup-if-mismatch -s < "$fault" || { echo "gates_bad_input: FAIL, the fault does not apply"; exit 1; }
make --no-print-directory -C "$root" engine-synth ENGINE_BUILD="$work/engine" \
    ENGINE_RTL="$(ls "$work"/rtl/*.v | sort | tr '\n' ' ')" > "$work/synth.log" 2>&1 \
    || { echo "gates_bad_input: FAIL, synthesis of the faulty copy failed, see $work/synth.log"; exit 1; }

# the review bench must fail on it
status=0
env REVIEW_WORK="$work/run" REVIEW_TOP_NETLIST="$work/engine/synth/mig_engine.v" \
    REVIEW_TESTS=event_edge REVIEW_STARTS=unknown \
    bash "$root/checks/review_gates.sh" synth || status=$?
if [ $status -eq 0 ]; then
    echo "gates_bad_input: FAIL, the review bench passed the faulty netlist"
    exit 1
fi
echo "gates_bad_input: pass, the review bench failed the faulty netlist as it must"

#!/usr/bin/env bash
# Review bench on the netlists

set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-synth}
work=${REVIEW_WORK:-$root/build/simcheck/review}/$level
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
bench=${REVIEW_BENCH:-$root/tests/bench/mig_engine_review_tb.sv}
tests=${REVIEW_TESTS:-next_frame clear_window event_edge irq_enable reset_after_done}
starts=${REVIEW_STARTS:-unknown}

fail() {
    echo "review_gates: FAIL, $*"
    exit 1
}

if [ -z "${SIM_RUN:-}" ]; then
    fail "no simulator command (run through make with checks/sim.mk)"
fi

# pick the netlists of the level
case $level in
    synth)
        design=("${REVIEW_TOP_NETLIST:-$root/build/engine/synth/mig_engine.v}"
                "${REVIEW_SLICE_NETLIST:-$root/build/slice/synth/mig_slice.v}")
        ;;
    routed)
        design=("${REVIEW_TOP_NETLIST:-$root/build/engine/results/ihp-sg13g2/engine/base/6_final.v}"
                "${REVIEW_SLICE_NETLIST:-$root/build/slice/views/mig_slice.v}")
        ;;
    *)
        fail "unknown level $level (synth or routed)"
        ;;
esac

# list the PDK's cell and SRAM models, the netlists and the bench
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
)
for file in "${models[@]}" "${design[@]}" "$bench"; do
    [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$work"
list=$work/files.f
printf '%s\n' "${models[@]}" "${design[@]}" "$bench" > "$list"
echo "review_gates: $level netlists ${design[*]}"

# Run every test from an unknown start in four states, so that any register that
# the reset leaves unknown reaches the checks as x. Two-state random starts
# (REVIEW_STARTS=random1) are slower by far: one had not ended after ten minutes.
failed=0
runs=0
for test in $tests; do
    for start in $starts; do
        case $start in
            unknown) start_options= ;;
            random*) start_options="--two-state=random:${start#random} --two-state-module mig_engine" ;;
            *) fail "unknown start $start" ;;
        esac
        log=$work/$test.$start.log
        begin=$(date +%s)
        status=0
        (cd "$root" && $SIM_RUN $SIM_GATE_OPTIONS $SIM_DEFINE_OPTION NETLIST $start_options \
            $SIM_FILES_OPTION "$list" $SIM_TOP_OPTION mig_engine_review_tb $SIM_SEED_OPTION 1 \
            ${SIM_PLUSARG_PREFIX}test=$test ${SIM_PLUSARG_PREFIX}period_ns=8.333) > "$log" 2>&1 || status=$?
        last=$(grep . "$log" | tail -n 1)
        runs=$((runs + 1))
        if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
            echo "review_gates: pass $test from $start start, $(( $(date +%s) - begin )) s"
        else
            grep -m 1 'BENCH FAIL' "$log"
            echo "review_gates: FAIL $test from $start start, exit $status, log $log"
            failed=$((failed + 1))
        fi
    done
done

echo "review_gates: $level, $failed of $runs runs failed"
[ $failed -eq 0 ] || exit 1
echo "review_gates: pass $level"

#!/usr/bin/env bash
# Idle to full-load standard-cell power

set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
work=${POWER_WORK:-$root/build/simcheck/power}
engine=${POWER_ENGINE_RESULTS:-$root/build/engine/results/ihp-sg13g2/engine/base}
slice_views=${POWER_SLICE_VIEWS:-$root/build/slice/views}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/ihp-sg13g2}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
limit=${POWER_IDLE_LIMIT:-0.15}
full_limit=${POWER_FULL_LIMIT_MW:-}
bench=${POWER_BENCH:-$root/tb/mig_engine_tb.sv}
min_annotated=95

fail() {
    echo "power_ratio: FAIL, $*"
    exit 1
}

# check that the simulator and the inputs are there
if [ -z "${SIM_RUN:-}" ]; then
    fail "no simulator command (run through make with checks/sim.mk)"
fi
top_netlist=${POWER_TOP_NETLIST:-$engine/6_final.v}
top_spef=${POWER_TOP_SPEF:-$engine/6_final.spef}
for file in "$top_netlist" "$top_spef" "$slice_views/mig_slice.v" "$slice_views/mig_slice_typ.spef" "$bench" \
            "$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
            "$platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"; do
    [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$work"
echo "power_ratio: routed top $top_netlist ($(date -r "$top_netlist" '+%F %T'))"
echo "power_ratio: slice views $slice_views ($(date -r "$slice_views/mig_slice.v" '+%F %T'))"
echo "power_ratio: bench $bench"

# Rename the top's flattened names, whose '/' read_saif cannot take, in copies of the
# netlist and SPEF. The simulation runs on the renamed copy, so its activity matches.
sed '1!s#/#__#g' "$top_netlist" > "$work/mig_engine.v"
sed '/^\*DIVIDER/!s#/#__#g' "$top_spef" > "$work/mig_engine.spef"
cp "$slice_views/mig_slice.v" "$work/mig_slice.v"
before=$(grep -oE '\\[^ ]+ |\b[A-Za-z_][A-Za-z0-9_$]*\b' "$top_netlist" | sed 's#^\\##; s# $##' | sort -u | wc -l)
after=$(grep -oE '\\[^ ]+ |\b[A-Za-z_][A-Za-z0-9_$]*\b' "$work/mig_engine.v" | sed 's#^\\##; s# $##' | sort -u | wc -l)
[ "$before" = "$after" ] || fail "renaming '/' merged names ($before names before, $after after)"
echo "power_ratio: top names renamed, $after distinct names kept"

printf '%s\n' "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$work/mig_slice.v" "$work/mig_engine.v" "$bench" > "$work/files.f"

# run one bench test on the netlists and give the power of its window
measure() {
    local test=$1 from_figure=$2 to_figure=$3
    local log=$work/$test.log status from to

    # full run, for the bench's verdict and its window
    echo "power_ratio: $test: simulating the netlists"
    status=0
    (cd "$root" && $SIM_RUN $SIM_GATE_OPTIONS $SIM_FILES_OPTION "$work/files.f" $SIM_TOP_OPTION mig_engine_tb \
        $SIM_SEED_OPTION 1 ${SIM_PLUSARG_PREFIX}test=$test) > "$log" 2>&1 || status=$?
    if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$log"; then
        grep -E 'BENCH FAIL|FATAL' "$log" | head -3
        fail "$test run on the netlists did not pass (exit $status, log $log)"
    fi
    from=$(awk -v name="$from_figure" '$1 == "FIGURE" && $2 == name { print $3 }' "$log")
    to=$(awk -v name="$to_figure" '$1 == "FIGURE" && $2 == name { print $3 }' "$log")
    [ -n "$from" ] && [ -n "$to" ] || fail "$test printed no FIGURE $from_figure or $to_figure"
    echo "power_ratio: $test: bench passed, window $from_figure $from ns to $to_figure $to ns"

    # the same run again, recording activity over the window and stopping at its end
    status=0
    (cd "$root" && $SIM_RUN $SIM_GATE_OPTIONS $SIM_FILES_OPTION "$work/files.f" $SIM_TOP_OPTION mig_engine_tb \
        $SIM_SEED_OPTION 1 ${SIM_PLUSARG_PREFIX}test=$test \
        $SIM_ACTIVITY_OPTION "$work/$test.saif" $SIM_ACTIVITY_SCOPE mig_engine_tb.dut \
        $SIM_ACTIVITY_FROM $((from * 1000 / SIM_TICK_PS)) $SIM_STOP_OPTION $((to * 1000 / SIM_TICK_PS))) \
        > "$work/${test}_window.log" 2>&1 || status=$?
    if { [ $status -ne 0 ] && [ $status -ne "$SIM_STOP_STATUS" ]; } || grep -q 'BENCH FAIL' "$work/${test}_window.log"; then
        fail "$test window run failed (exit $status, log $work/${test}_window.log)"
    fi
    duration=$(awk '/^\(DURATION/ { gsub(/\)/, "", $2); print $2 }' "$work/$test.saif")
    window_ps=$(( (to - from) * 1000 ))
    if [ -z "$duration" ] || [ $(( duration > window_ps ? duration - window_ps : window_ps - duration )) -gt 1000 ]; then
        fail "$test activity covers ${duration:-no} ps, the window $window_ps ps"
    fi
    echo "power_ratio: $test: activity over $((duration / 1000)) ns"

    # activity on every cell pin, then power at the typical corner
    python3 "$root/checks/power_saif.py" --saif "$work/$test.saif" --netlist "$work/mig_slice.v" \
        --netlist "$work/mig_engine.v" --top mig_engine --scope mig_engine_tb/dut --out "$work/${test}_pins.saif" \
        || fail "$test activity could not be put on the cell pins"
    echo "power_ratio: $test: power analysis"
    status=0
    (cd "$root" && env POWER_LIBS="$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib" \
        POWER_SLICE_NETLIST="$work/mig_slice.v" POWER_TOP_NETLIST="$work/mig_engine.v" \
        POWER_SDC="$root/constraints/engine_func.sdc" POWER_TOP_SPEF="$work/mig_engine.spef" \
        POWER_SLICE_SPEF="$slice_views/mig_slice_typ.spef" POWER_SAIF="$work/${test}_pins.saif" \
        POWER_SCOPE=mig_engine_tb/dut \
        sta -no_init -no_splash -threads 4 -exit "$root/checks/power_report.tcl") > "$work/${test}_power.log" 2>&1 || status=$?
    grep -q '^POWER ' "$work/${test}_power.log" || fail "$test power analysis failed (exit $status, log $work/${test}_power.log)"
    annotated=$(awk '$1 == "saif" { print $2; exit }' "$work/${test}_power.log")
    unannotated=$(awk '$1 == "unannotated" { print $2; exit }' "$work/${test}_power.log")
    share=$(awk -v a="$annotated" -v u="$unannotated" 'BEGIN { printf "%.1f", 100 * a / (a + u) }')
    echo "power_ratio: $test: $share% of pins annotated ($annotated of $((annotated + unannotated)))"
    awk -v share="$share" -v floor=$min_annotated 'BEGIN { exit !(share >= floor) }' \
        || fail "$test has activity on $share% of pins, under $min_annotated%"
}

measure workload load_start_ns load_end_ns
measure ${POWER_IDLE_TEST:-idle} ${POWER_IDLE_FROM:-idle_start_ns} ${POWER_IDLE_TO:-idle_end_ns}

# Sum the standard cells of the top and the four slices, and split them by kind for
# each level. The SRAMs stay out of the total.
python3 "$root/checks/power_summary.py" "$work/workload_power.log" "$work/${POWER_IDLE_TEST:-idle}_power.log" \
    --limit "$limit" ${full_limit:+--full-limit "$full_limit"} --idle-test "${POWER_IDLE_TEST:-idle}" --out "$work" \
    --source "Routed top $top_netlist, slice views $slice_views"

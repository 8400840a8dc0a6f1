#!/usr/bin/env bash
# Power-up reset simulation

set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-rtl}
work=${RESET_WORK:-$root/build/simcheck/reset}/$level${RESET_TAG:+-$RESET_TAG}
rtl_dir=${RESET_RTL_DIR:-$root/rtl}
design_json=${RESET_DESIGN:-$root/designs/engine.json}
defines=${RESET_DEFINES:-}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

fail() {
    echo "reset_sim: FAIL, $*"
    exit 1
}

# check that the simulator is set up
if [ -z "${SIM_RUN:-}" ]; then
    fail "no simulator command (run through make with checks/sim.mk)"
fi
mkdir -p "$work"
list=$work/files.f
log=$work/sim.log

# list the PDK's cell and SRAM models
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
)

# pick the design at the requested level
gate_options=
case $level in
    rtl)
        [ -f "$design_json" ] || fail "$design_json is missing"
        design=()
        for file in $(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
                          "$design_json"); do
            design+=("$rtl_dir/$(basename "$file")")
        done
        ;;
    synth)
        design=("${RESET_TOP_NETLIST:-$root/build/engine/synth/mig_engine.v}"
                "${RESET_SLICE_NETLIST:-$root/build/slice/synth/mig_slice.v}")
        defines="$defines NETLIST"
        gate_options=$SIM_GATE_OPTIONS
        ;;
    routed)
        design=("${RESET_TOP_NETLIST:-$root/build/engine/results/ihp-sg13g2/engine/base/6_final.v}"
                "${RESET_SLICE_NETLIST:-$root/build/slice/views/mig_slice.v}")
        defines="$defines NETLIST"
        gate_options=$SIM_GATE_OPTIONS
        ;;
    *)
        fail "unknown level $level (rtl, synth or routed)"
        ;;
esac

for file in "${models[@]}" "${design[@]}" "$root/tests/reset/reset_tb.sv"; do
    [ -f "$file" ] || fail "$file is missing"
done
printf '%s\n' "${models[@]}" "${design[@]}" "$root/tests/reset/reset_tb.sv" > "$list"
echo "reset_sim: $level design from ${design[0]}${defines:+, defines$defines}"

# run the bench
define_options=
for name in $defines; do
    define_options="$define_options $SIM_DEFINE_OPTION $name"
done
start=$(date +%s)
status=0
(cd "$root" && $SIM_RUN $gate_options $define_options $SIM_FILES_OPTION "$list" \
    $SIM_TOP_OPTION reset_tb $SIM_SEED_OPTION 1) > "$log" 2>&1 || status=$?
grep -E '^(reset:|RESET )' "$log"
echo "reset_sim: simulation took $(( $(date +%s) - start )) s, exit $status, log $log"

# the bench must pass and say so
if [ $status -ne 0 ] || ! grep -q '^RESET PASS' "$log"; then
    fail "$level design has unknown control outputs after reset, or the bench did not finish"
fi
echo "reset_sim: pass $level"

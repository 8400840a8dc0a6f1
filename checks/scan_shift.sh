#!/usr/bin/env bash
# Scan shift simulation through every chain

set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
work=${SCAN_WORK:-$root/build/simcheck/scan}${SCAN_TAG:+-$SCAN_TAG}
top_netlist=${SCAN_TOP_NETLIST:-$root/build/engine/results/ihp-sg13g2/engine/base/6_final.v}
slice_netlist=${SCAN_SLICE_NETLIST:-$root/build/slice/views/mig_slice.v}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
status=0

fail() {
    echo "scan_shift: FAIL, $*"
    exit 1
}

# check that the simulator and the inputs are there
if [ -z "${SIM_RUN:-}" ]; then
    fail "no simulator command (run through make with checks/sim.mk)"
fi
for file in "$top_netlist" "$slice_netlist" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; do
    [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$work"

# copy the netlists, so that a layout run in progress cannot change them under the run
cp "$top_netlist" "$work/mig_engine.v"
cp "$slice_netlist" "$work/mig_slice.v"
echo "scan_shift: top $top_netlist ($(date -r "$top_netlist" '+%F %T'))"
echo "scan_shift: slice $slice_netlist ($(date -r "$slice_netlist" '+%F %T'))"

# trace the chains in the netlists
python3 "$root/checks/scan_chains.py" --netlist "$work/mig_slice.v" --netlist "$work/mig_engine.v" \
    --block mig_slice --top mig_engine --out "$work/lengths.txt" | tee "$work/trace.log" || status=1
[ -s "$work/lengths.txt" ] || fail "no chain could be traced"
longest=$(awk 'BEGIN { m = 0 } $2 > m { m = $2 } END { print m }' "$work/lengths.txt")
cycles=$((longest + 64))

# Give every flop's Q a delay of 50 ps in a copy of the PDK's models, so that the result
# does not hang on the simulator's order of zero-delay events behind the clock trees.
awk '
    /^module / { flop = ($2 ~ /^sg13g2_s?df/) }
    flop && /^[ \t]*buf \(Q, int_fwire_IQ\);/ { sub(/buf \(Q/, "buf #(0.05) (Q") ; delayed++ }
    { print }
    END { if (delayed < 4) exit 1 }
' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/sg13g2_stdcell_qdelay.v" \
    || fail "found no flop outputs to delay in the kit's models"
printf '%s\n' "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$work/sg13g2_stdcell_qdelay.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$work/mig_slice.v" "$work/mig_engine.v" "$root/tests/scan/scan_tb.sv" > "$work/files.f"

# shift through every chain
echo "scan_shift: simulating $cycles shift cycles, the longest traced chain has $longest flops"
start=$(date +%s)
sim_status=0
$SIM_RUN $SIM_GATE_OPTIONS $SIM_FILES_OPTION "$work/files.f" $SIM_TOP_OPTION scan_tb $SIM_SEED_OPTION 1 \
    ${SIM_PLUSARG_PREFIX}lengths="$work/lengths.txt" ${SIM_PLUSARG_PREFIX}shift_cycles=$cycles \
    2>&1 | tee "$work/sim.log" | grep --line-buffered -E '^(scan:|SCAN )' || true
sim_status=${PIPESTATUS[0]}
echo "scan_shift: simulation took $(( $(date +%s) - start )) s, exit $sim_status, log $work/sim.log"

if [ $sim_status -ne 0 ] || ! grep -q '^SCAN PASS' "$work/sim.log"; then
    status=1
    echo "scan_shift: FAIL, the shifted pattern did not come out of every chain after its length"
fi
if [ $status -ne 0 ]; then
    echo "scan_shift: FAIL"
    exit 1
fi
echo "scan_shift: pass, $(wc -l < "$work/lengths.txt") chains"

#!/bin/sh
# Remote read latency bench

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${LATENCY_BUILD:-$root/build/checks/latency}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
rtl=${LATENCY_RTL_DIR:-$root/rtl}
mkdir -p "$build"

# list the bench, the RTL and the PDK's models
list=$build/files.f
printf '%s\n' "$here/tb_remote_read.sv" \
  "$rtl/mig_crossbar.v" "$rtl/mig_slice.v" "$rtl/mig_sram_bank.v" "$rtl/mig_clock_gate.v" \
  "$rtl/mig_bank_mux.v" "$rtl/mig_slave_port.v" "$rtl/mig_turn.v" "$rtl/mig_interp.v" \
  "$rtl/mig_recip_rom.v" "$rtl/mig_transform.v" "$rtl/mig_butterfly.v" "$rtl/mig_complex_mult.v" \
  "$rtl/mig_twiddle_rom.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$list"

# run one variant in one simulator: 0 when the bench passed, 1 when it failed, 2 when it did not build
run_variant() {
  simulator=$1
  variant=$2
  work=$build/$simulator-$variant
  mkdir -p "$work"
  echo "== latency, $simulator, $variant: running"
  defines="-DFUNCTIONAL"
  if [ "$variant" = extra_stage ]; then defines="$defines -DEXTRA_STAGE"; fi
  if [ "$simulator" = verilator ]; then
    if ! verilator --binary --timing --assert --timescale 1ns/1ps -j 4 $defines \
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
        --top-module tb_remote_read -Mdir "$work/obj" -f "$list" > "$work/build.log" 2>&1; then
      echo "== latency, $simulator, $variant: build FAIL, see $work/build.log"
      return 2
    fi
    "$work/obj/Vtb_remote_read" > "$work/run.log" 2>&1
  else
    $SIM_RUN $(echo "$defines" | sed "s/-D/$SIM_DEFINE_OPTION /g") $SIM_FILES_OPTION "$list" \
      $SIM_TOP_OPTION tb_remote_read $SIM_SEED_OPTION 1 > "$work/run.log" 2>&1
  fi
  status=$?
  grep '^INFO\|^ERROR\|^PASS\|^FAIL' "$work/run.log" | head -20
  if [ $status -eq 0 ] && grep -q '^PASS' "$work/run.log"; then
    return 0
  fi
  if ! grep -q '^INFO cycle' "$work/run.log"; then
    echo "== latency, $simulator, $variant: the bench did not start, see $work/run.log"
    return 2
  fi
  return 1
}

# The project's simulator comes from the make include that names it. Verilator
# runs too, because sign-off runs the benches there.
simulators=verilator
if [ -n "${SIM_RUN:-}" ]; then
  simulators="project $simulators"
else
  echo "== latency: no project simulator set (run through make), Verilator only"
fi

failed=0
for simulator in $simulators; do
  run_variant $simulator design
  case $? in
    0) echo "== latency, $simulator, design: PASS" ;;
    *) echo "== latency, $simulator, design: FAIL"; failed=1 ;;
  esac

  # The bench must reject a design that is one cycle slower.
  run_variant $simulator extra_stage
  case $? in
    1) echo "== latency, $simulator, extra_stage: rejected, as it must be" ;;
    0) echo "== latency, $simulator, extra_stage: FAIL, the bench passed a ten-cycle read"; failed=1 ;;
    *) echo "== latency, $simulator, extra_stage: FAIL, did not run"; failed=1 ;;
  esac
done

echo "== latency: $([ $failed -eq 0 ] && echo PASS || echo FAIL)"
[ $failed -eq 0 ]

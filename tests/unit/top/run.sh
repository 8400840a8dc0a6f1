#!/bin/sh
# Top-level unit tests

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${MIG_BUILD:-$root/build}/top
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl="$root/rtl"

common="$rtl/mig_sync.v $rtl/mig_reset_sync.v $rtl/mig_reset_delay.v $rtl/mig_reset_ctrl.v
  $rtl/mig_clock_mux.v $rtl/mig_clock_divider.v $rtl/mig_clock_gate.v $rtl/mig_acq_fifo.v
  $rtl/mig_distributor.v $rtl/mig_sequencer.v $rtl/mig_image_reader.v $rtl/mig_crossbar.v
  $rtl/mig_axi_regs.v $rtl/mig_engine.v $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"

# Take the tests named on the command line, or every tb_*.sv here
if [ $# -eq 0 ]; then
  set -- $(cd "$here" && ls tb_*.sv | sed 's/\.sv$//')
fi

failed=0
for test in "$@"; do
  echo "== $test: building"
  extra=""
  options=""
  start=""
  seeds="7"
  # Engine-level benches take the slice model in place of the real slice
  case $test in
    tb_engine*|tb_reset*) extra="$here/slice_model.sv" ;;
  esac
  # Start the power-up bench from random register values, several times
  case $test in
    tb_reset_power_up) options="--x-initial unique --x-assign unique"; start="+verilator+rand+reset+2"; seeds="1 2 3 4 5 6 7 8" ;;
  esac
  mkdir -p "$build/$test"
  if ! verilator --binary --timing --assert --timescale 1ns/1ps -j 4 $options \
      -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
      --top-module "$test" -Mdir "$build/$test/obj" \
      "$here/$test.sv" $extra $common > "$build/$test/build.log" 2>&1; then
    echo "== $test: FAIL (build, see $build/$test/build.log)"
    failed=$((failed + 1))
    continue
  fi
  for seed in $seeds; do
    echo "== $test: running, seed $seed"
    if "$build/$test/obj/V$test" +verilator+seed+$seed $start > "$build/$test/run.log" 2>&1 \
        && grep -q "^PASS" "$build/$test/run.log"; then
      grep "^INFO\|^PASS" "$build/$test/run.log"
      echo "== $test: PASS"
    else
      tail -20 "$build/$test/run.log"
      echo "== $test: FAIL"
      failed=$((failed + 1))
    fi
  done
done

echo "== $failed test(s) failed"
[ $failed -eq 0 ]

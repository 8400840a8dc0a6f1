#!/bin/sh
# Slice unit testbenches

set -e

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/slice/unit}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref

# Take the transform engine's sources from ENGINE_FILES when it is set
ENGINE_FILES=${ENGINE_FILES:-"$ROOT/rtl/mig_transform.v $ROOT/rtl/mig_butterfly.v $ROOT/rtl/mig_complex_mult.v $ROOT/rtl/mig_twiddle_rom.v"}

SLICE_FILES="$ROOT/rtl/mig_slice.v $ROOT/rtl/mig_sram_bank.v $ROOT/rtl/mig_clock_gate.v \
  $ROOT/rtl/mig_bank_mux.v $ROOT/rtl/mig_slave_port.v $ROOT/rtl/mig_turn.v \
  $ROOT/rtl/mig_interp.v $ROOT/rtl/mig_recip_rom.v"
KIT_FILES="$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"

TESTS=${*:-"tb_slice_interp tb_slice_quad"}
failed=0

for test in $TESTS; do
  echo "== building $test"
  mkdir -p "$BUILD/$test"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    -DFUNCTIONAL --assert --top-module "$test" -Mdir "$BUILD/$test" -o "$test" \
    "$ROOT/tests/unit/slice/$test.sv" $SLICE_FILES $ENGINE_FILES $KIT_FILES \
    > "$BUILD/$test/build.log" 2>&1 || { echo "build of $test failed, see $BUILD/$test/build.log"; failed=$((failed + 1)); continue; }
  echo "== running $test"
  if [ "$test" = tb_slice_quad ]; then
    for case in ${CASES:-frame1 frame4}; do
      echo "== model dumps of $case"
      python3 "$ROOT/model/mig_model.py" "$ROOT/tests/cases/$case" --dump "$BUILD/dump/$case" > "$BUILD/dump-$case.log"
      (cd "$ROOT" && "$BUILD/$test/$test" +case=tests/cases/$case +dump=$BUILD/dump/$case) | tee "$BUILD/$test/run-$case.log"
      if [ "$case" = frame1 ]; then
        echo "== $case with every clock gate open"
        (cd "$ROOT" && "$BUILD/$test/$test" +case=tests/cases/$case +dump=$BUILD/dump/$case +gates_open) | tee "$BUILD/$test/run-$case-open.log"
      fi
    done
    cat "$BUILD/$test"/run-*.log > "$BUILD/$test/run.log"
  else
    for run in "" +gates_open +run_gaps; do
      echo "== run ${run:-plain}"
      "$BUILD/$test/$test" $run
    done | tee "$BUILD/$test/run.log"
  fi
  if grep -q "^BENCH PASS" "$BUILD/$test/run.log" && ! grep -q "^BENCH FAIL" "$BUILD/$test/run.log"; then
    echo "== $test passed"
  else
    echo "== $test failed"
    failed=$((failed + 1))
  fi
done

total=$(echo $TESTS | wc -w)
echo "$((total - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]

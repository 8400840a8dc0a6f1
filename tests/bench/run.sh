#!/bin/sh
# Review bench runs

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=${REVIEW_ROOT:-$(cd "$here/../.." && pwd)}
build=${REVIEW_BUILD:-$root/build/checks/review}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p "$build"
cd "$root"

# list the design's RTL, the PDK's models and the bench
design=${REVIEW_DESIGN:-designs/engine.json}
list=$build/files.f
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" > "$list" || exit 2
printf '%s\n' "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$here/mig_engine_review_tb.sv" >> "$list"

# Build on one thread, because the fault check runs several copies of this script at once.
# Verilator stands in for the project's simulator here, as sign-off runs its benches there.
echo "== review bench: building from $design"
if ! verilator --binary --timing --timescale 1ns/1ps -j 1 -DFUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-MODDUP \
    --x-initial unique --x-assign unique \
    --top-module mig_engine_review_tb -Mdir "$build/obj" -f "$list" > "$build/build.log" 2>&1; then
  echo "== review bench: build FAIL, see $build/build.log"
  exit 2
fi

# run each test named, or all of them
tests=${*:-next_frame clear_window event_edge irq_enable reset_after_done}
failed=0
for test in $tests; do
  log=$build/$test.log
  echo "== review bench, $test: running"
  "$build/obj/Vmig_engine_review_tb" +test=$test +period_ns=8.333 > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | grep . | tail -n 1)
  grep ': check ' "$log" | tail -n 3
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "== review bench, $test: PASS"
  else
    grep -m 1 'BENCH FAIL' "$log" || echo "BENCH FAIL: $test ended without a verdict, see $log"
    echo "== review bench, $test: FAIL"
    failed=1
  fi
done
exit $failed

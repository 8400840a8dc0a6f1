#!/usr/bin/env bash
# Power-up reset check on faulty inputs

set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${RESET_WORK:-$root/build/simcheck/reset}
export RESET_WORK=$work
failures=0

# run the check with a tag and settings, and note whether clk_axi was found unknown
run_check() {
    local tag=$1
    shift
    local status=0
    env RESET_TAG=$tag "$@" bash "$root/checks/reset_sim.sh" rtl > "$work/bad_$tag.log" 2>&1 || status=$?
    grep -E 'clk_axi|^reset_sim: (pass|FAIL)' "$work/bad_$tag.log"
    return $status
}

# the RTL as it is must keep clk_axi known, or the faults below prove nothing
mkdir -p "$work"
echo "bad_input: RTL as it is"
run_check good || true
if ! grep -q '^reset: pass clk_axi' "$work/bad_good.log"; then
    echo "bad_input: FAIL, clk_axi is not known after reset in the RTL as it is"
    exit 1
fi

# hold rst_axi_n high through power-up, so the divider is never held
echo "bad_input: rst_axi_n high during power-up"
status=0
run_check axi_high RESET_DEFINES=AXI_RESET_HIGH || status=$?
if [ $status -ne 0 ] && grep -q '^reset: FAIL clk_axi' "$work/bad_axi_high.log"; then
    echo "bad_input: pass, the check fails with rst_axi_n high (exit $status)"
else
    echo "bad_input: FAIL, the check missed rst_axi_n held high (exit $status)"
    failures=$((failures + 1))
fi

# copy the RTL and take the divider's hold away
copy=$work/rtl_no_hold
rm -rf "$copy"
mkdir -p "$copy"
cp "$root"/rtl/*.v "$copy/"
sed -i 's/^\(\s*assign divider_rst_n = \).*;/\11'"'"'b1;/' "$copy/mig_reset_ctrl.v"
changed=$(diff "$root/rtl/mig_reset_ctrl.v" "$copy/mig_reset_ctrl.v" | grep -c '^>' || true)
if [ "$changed" != 1 ]; then
    echo "bad_input: FAIL, expected one changed line in the RTL copy, found $changed"
    exit 1
fi
echo "bad_input: divider without its hold: $(diff "$root/rtl/mig_reset_ctrl.v" "$copy/mig_reset_ctrl.v" | grep '^>')"
status=0
run_check no_hold RESET_RTL_DIR="$copy" || status=$?
if [ $status -ne 0 ] && grep -q '^reset: FAIL clk_axi' "$work/bad_no_hold.log"; then
    echo "bad_input: pass, the check fails on the divider without its hold (exit $status)"
else
    echo "bad_input: FAIL, the check missed the divider without its hold (exit $status)"
    failures=$((failures + 1))
fi

echo "bad_input: $((2 - failures)) passed, $failures failed"
[ $failures -eq 0 ]

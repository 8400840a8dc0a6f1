#!/usr/bin/env bash
# Channel check on faulty placements
#
# Usage: channel_bad_input.sh CHECK LAYOUT
# CHECK is the channel check script and LAYOUT a database of the top with its
# slices placed. CHANNEL_LIMIT, ENGINE_CHANNEL and ENGINE_EDGE reach the check
# from the environment.

set -euo pipefail
check=$1
layout=$2
work=${FPCHECK_DIR:-$(dirname "$layout")/channel_check}
runner=${PNR_EXE:-openroad}
mkdir -p "$work"

run_check() {
    local status=0
    PLACED_DESIGN=$1 "$runner" -no_init -exit -threads 4 "$check" > "$2" 2>&1 || status=$?
    grep '^channels: ' "$2" || true
    return $status
}

# Write a copy of the layout with EDIT applied in a scratch session
# A slice is moved by whole tracks (0.48 um across, 0.42 um up), as few as take the
# channel past the limit, so that the fault is the smallest one the check must see.
write_copy() {
    local name=$1 edit=$2 copy=$work/$1.odb
    rm -f "$copy"
    cat > "$work/$name.tcl" <<EOF
read_db $layout
set block [ord::get_db_block]
set dbu [\$block getDbUnitsPerMicron]
proc box {name} {
    set box [[\$::block findInst \$name] getBBox]
    list [\$box xMin] [\$box yMin] [\$box xMax] [\$box yMax]
}
proc tracks_beyond {gap pitch} {
    set limit [expr {round($CHANNEL_LIMIT * \$::dbu)}]
    expr {max(1, int(floor((\$limit - \$gap) / (\$pitch * \$::dbu))) + 1)}
}
proc move {name dx dy} {
    set inst [\$::block findInst \$name]
    set status [\$inst getPlacementStatus]
    \$inst setPlacementStatus PLACED
    lassign [\$inst getLocation] x y
    \$inst setLocation [expr {\$x + round(\$dx * \$::dbu)}] [expr {\$y + round(\$dy * \$::dbu)}]
    \$inst setPlacementStatus \$status
    puts "bad_input: moved \$name by \$dx \$dy um to [lmap value [box \$name] { ord::dbu_to_microns \$value }]"
}
$edit
write_db $copy
EOF
    if ! "$runner" -no_init -exit "$work/$name.tcl" > "$work/$name.write.log" 2>&1 || [ ! -f "$copy" ]; then
        echo "channel_bad_input: FAIL, could not write $copy (see $work/$name.write.log)"
        exit 1
    fi
    grep '^bad_input: ' "$work/$name.write.log" || true
}

# Expect a non-zero exit and a line in LOG that matches PATTERN
expect_failure() {
    local status=$1 log=$2 pattern=$3 fault=$4
    if [ "$status" -ne 0 ] && grep -q "$pattern" "$log"; then
        echo "channel_bad_input: pass, the check fails on $fault (exit $status)"
    else
        echo "channel_bad_input: FAIL, the check did not catch $fault (exit $status)"
        exit 1
    fi
}

# check the layout as built, which must pass
echo "channel_bad_input: checking $layout"
status=0
run_check "$layout" "$work/good.log" || status=$?
if [ $status -ne 0 ] || ! grep -q '^channels: every check passes' "$work/good.log"; then
    echo "channel_bad_input: FAIL, $layout does not pass, so the faults below prove nothing"
    exit 1
fi

# move u_slice1 east, widening the north column gap
echo "channel_bad_input: checking with u_slice1 moved east"
write_copy east '
set gap [expr {[lindex [box u_slice1] 0] - [lindex [box u_slice0] 2]}]
move u_slice1 [expr {[tracks_beyond $gap 0.48] * 0.48}] 0'
status=0
run_check "$work/east.odb" "$work/east.log" || status=$?
expect_failure $status "$work/east.log" '^channels: FAIL north column gap .* between u_slice0 and u_slice1' \
    "the wide north column gap"

# move u_slice0 south, widening its channel to the north edge
echo "channel_bad_input: checking with u_slice0 moved south"
write_copy south '
set edge [expr {[[$block getDieArea] yMax] - [lindex [box u_slice0] 3]}]
move u_slice0 0 [expr {-[tracks_beyond $edge 0.42] * 0.42}]'
status=0
run_check "$work/south.odb" "$work/south.log" || status=$?
expect_failure $status "$work/south.log" '^channels: FAIL north edge u_slice0 ' \
    "the wide north edge channel of u_slice0"

# leave u_slice3 unplaced
echo "channel_bad_input: checking with u_slice3 unplaced"
write_copy unplaced '
[$block findInst u_slice3] setPlacementStatus UNPLACED
puts "bad_input: u_slice3 [[$block findInst u_slice3] getPlacementStatus]"'
status=0
run_check "$work/unplaced.odb" "$work/unplaced.log" || status=$?
expect_failure $status "$work/unplaced.log" '^channels: FAIL, slices not placed: u_slice3' "the unplaced u_slice3"

# widen the column setting beyond the limit
echo "channel_bad_input: checking $layout with ENGINE_CHANNEL=50.40"
status=0
ENGINE_CHANNEL=50.40 run_check "$layout" "$work/setting.log" || status=$?
expect_failure $status "$work/setting.log" '^channels: FAIL ENGINE_CHANNEL ' "ENGINE_CHANNEL at 50.40 um"

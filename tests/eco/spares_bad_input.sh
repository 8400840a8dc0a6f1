#!/usr/bin/env bash
# Spare use check on faulty changes

set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
check=${1:?usage: spares_bad_input.sh CHECK BASE_DB}
base=${2:?usage: spares_bad_input.sh CHECK BASE_DB}
work=${SPARE_ECO_DIR:-$root/build/eco2/spare_check}
runner=${PNR_EXE:-openroad}
export DESIGN_CONFIG=${DESIGN_CONFIG:-$root/flow/engine/config.mk}
prefix=$(sed -n 's/^export SPARE_PREFIX *= *//p' "$DESIGN_CONFIG")
failures=0
mkdir -p "$work"
if [ -z "$prefix" ]; then
    echo "spares_bad_input: FAIL, $DESIGN_CONFIG sets no SPARE_PREFIX"
    exit 1
fi

# Write a changed copy of the base with the edit given as a script
make_copy() {
    local name=$1 edit=$2
    {
        echo "read_db $base"
        echo "set block [ord::get_db_block]"
        echo "set prefix $prefix"
        cat "$edit"
        echo "write_db $work/$name.odb"
    } > "$work/$name.tcl"
    if ! "$runner" -no_init -exit "$work/$name.tcl" > "$work/$name.edit.log" 2>&1 || [ ! -f "$work/$name.odb" ]; then
        echo "spares_bad_input: FAIL, the copy $name was not written"
        tail -5 "$work/$name.edit.log"
        exit 1
    fi
    grep '^bad_input: ' "$work/$name.edit.log"
}

# Run the check and compare its exit and lines with what is expected
expect() {
    local name=$1 want_status=$2 eco=$3 what=$4 status=0
    shift 4
    echo "spares_bad_input: $what"
    env BASE_DB="$base" ECO_DB="$eco" "$runner" -no_init -exit -threads 4 "$check" > "$work/$name.log" 2>&1 || status=$?
    grep '^spares_eco: ' "$work/$name.log" | sed 's/^/  /'
    local missing=""
    for pattern in "$@"; do
        grep -q "$pattern" "$work/$name.log" || missing="$missing '$pattern'"
    done
    if [ "$status" -eq "$want_status" ] && [ -z "$missing" ]; then
        echo "spares_bad_input: pass, exit $status as expected"
    else
        echo "spares_bad_input: FAIL, exit $status, expected $want_status, lines not found:${missing:- none}"
        failures=$((failures + 1))
    fi
}

# Choose a spare gate, a spare flop behind a gate and the logic nets nearest them
cat > "$work/choose.tcl" <<'TCL'
proc nearest_net {inst} {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance -1
    foreach other [$::block getInsts] {
        if {[string match "${::prefix}_*" [$other getName]]} continue
        if {![regexp {^sg13g2_(nand2|nor2|inv|a22oi|o21ai)_} [[$other getMaster] getName]]} continue
        set net [[$other findITerm Y] getNet]
        if {$net eq "NULL"} continue
        lassign [$other getLocation] ox oy
        set distance [expr {abs($x - $ox) + abs($y - $oy)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}
proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} { $old setDoNotTouch 0 }
    $inst setDoNotTouch 0
    $iterm disconnect
    if {$net ne ""} { $iterm connect $net }
    puts "bad_input: [$inst getName]/$pin moved from [expr {$old eq "NULL" ? "-" : [$old getName]}]\
 to [expr {$net eq "" ? "no net" : [$net getName]}]"
}
set gate ""
set flop ""
foreach inst [$block getInsts] {
    if {![string match "${prefix}_*" [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {$gate eq "" && $master eq "sg13g2_nand2_1"} { set gate $inst }
    if {$flop eq "" && [$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"
        && [[$inst findITerm Q] getNet] eq "NULL"} { set flop $inst }
}
TCL

# Use a spare NAND and a spare flop as a change would
cat "$work/choose.tcl" > "$work/used.edit"
cat >> "$work/used.edit" <<'TCL'
reconnect $gate A [nearest_net $gate]
reconnect $flop D [nearest_net $flop]
TCL
echo "spares_bad_input: writing a change that uses two spares"
make_copy used "$work/used.edit"

# Leave one spare input open and move one cell by a site
cat "$work/choose.tcl" > "$work/bad.edit"
cat >> "$work/bad.edit" <<'TCL'
reconnect $gate B ""
set site [[lindex [$block getRows] 0] getSite]
foreach inst [$block getInsts] {
    if {[string match "${prefix}_*" [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_inv_1"} continue
    lassign [$inst getLocation] x y
    $inst setDoNotTouch 0
    $inst setLocation [expr {$x + [$site getWidth]}] $y
    puts "bad_input: [$inst getName] moved by one site, [ord::dbu_to_microns [$site getWidth]] um"
    break
}
TCL
echo "spares_bad_input: writing a change with an open spare input and a moved cell"
make_copy bad "$work/bad.edit"

# Clock a used spare flop ahead of its gate
cat "$work/choose.tcl" > "$work/ungated.edit"
cat >> "$work/ungated.edit" <<'TCL'
reconnect $flop D [nearest_net $flop]
set keeper [[[$flop findITerm CLK] getNet] getITerms]
foreach iterm $keeper {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
}
while {[$driver findITerm GCLK] eq "NULL"} {
    set driver [lindex [lmap iterm [[[$driver findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { $iterm getInst } else continue
    }] 0]
}
reconnect $flop CLK [[$driver findITerm CLK] getNet]
TCL
echo "spares_bad_input: writing a change that clocks a used spare flop ahead of its gate"
make_copy ungated "$work/ungated.edit"

# Run the check on each
expect same 0 "$base" "base against itself" \
    '^spares_eco: .* 0 used, 0 free again' '^spares_eco: every check passes'
expect used 0 "$work/used.odb" "two spares used" \
    '^spares_eco: .* 2 used, ' '^spares_eco: used .* um from the mean origin of' '^spares_eco: every check passes'
expect bad 1 "$work/bad.odb" "an open spare input and a moved cell" \
    '^spares_eco: FAIL cells .* 1 moved' '^spares_eco: FAIL used inputs' '^spares_eco: FAIL floating'
expect ungated 1 "$work/ungated.odb" "a used spare flop clocked ahead of its gate" \
    '^spares_eco: FAIL flop clocks'
expect missing 1 "$work/missing.odb" "a missing database" \
    '^spares_eco: FAIL databases'

if [ $failures -ne 0 ]; then
    echo "spares_bad_input: FAIL, $failures cases"
    exit 1
fi
echo "spares_bad_input: every case passes"

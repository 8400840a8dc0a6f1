#!/usr/bin/env bash
# Spare cell check on faulty placements
#
# Usage: spares_bad_input.sh CHECK LAYOUT
# CHECK is the spare check script and LAYOUT the placed database, read with the
# settings of DESIGN_CONFIG. The check runs on the layout as built, with the last
# spare cluster removed, with one register moved beyond every spare flop's reach,
# with one spare flop taken from behind its gate, and, where the level has more
# than one clock domain, with one register moved onto a spare flop of another
# domain, far from every spare flop of its own.

set -euo pipefail
check=$1
layout=$2
work=${FPCHECK_DIR:-$(dirname "$layout")/spare_check}
runner=${PNR_EXE:-openroad}
prefix=$(sed -n 's/^export SPARE_PREFIX *= *//p' "$DESIGN_CONFIG")
mkdir -p "$work"
if [ -z "$prefix" ]; then
    echo "spares_bad_input: FAIL, $DESIGN_CONFIG sets no SPARE_PREFIX"
    exit 1
fi

run_check() {
    local status=0
    "$runner" -no_init -exit -threads 4 "$1" > "$2" 2>&1 || status=$?
    grep '^spares: \|^bad_input: ' "$2" || true
    return $status
}

# check the layout as built, which must pass
printf 'read_db %s\nsource %s\n' "$layout" "$check" > "$work/good.tcl"
echo "spares_bad_input: checking $layout"
status=0
run_check "$work/good.tcl" "$work/good.log" || status=$?
if [ $status -ne 0 ] || ! grep -q '^spares: every check passes' "$work/good.log"; then
    echo "spares_bad_input: FAIL, $layout does not pass, so the faults below prove nothing"
    exit 1
fi

# remove the cells of the last cluster
cat > "$work/removed.tcl" <<EOF
read_db $layout
set block [ord::get_db_block]
set last -1
foreach inst [\$block getInsts] {
    if {[regexp {^${prefix}_c(\d+)_} [\$inst getName] -> number]} {
        set last [expr {max(\$last, [scan \$number %d])}]
    }
}
set removed 0
foreach inst [\$block getInsts] {
    if {[regexp {^${prefix}_c(\d+)_} [\$inst getName] -> number] && [scan \$number %d] == \$last} {
        foreach iterm [\$inst getITerms] {
            if {[\$iterm getNet] ne "NULL"} { [\$iterm getNet] setDoNotTouch 0 }
        }
        \$inst setDoNotTouch 0
        odb::dbInst_destroy \$inst
        incr removed
    }
}
puts "bad_input: removed \$removed cells of cluster \$last"
source $check
EOF
echo "spares_bad_input: checking $layout with the last cluster removed"
status=0
run_check "$work/removed.tcl" "$work/removed.log" || status=$?
if [ $status -ne 0 ] && grep -q '^spares: FAIL clusters' "$work/removed.log" \
    && grep -q '^bad_input: removed [1-9]' "$work/removed.log"; then
    echo "spares_bad_input: pass, the check fails on the removed cluster (exit $status)"
else
    echo "spares_bad_input: FAIL, the check did not catch the removed cluster (exit $status)"
    exit 1
fi

# move one register to the point of the die farthest from every spare flop
cat > "$work/far.tcl" <<EOF
read_db $layout
set block [ord::get_db_block]
set prefix $prefix
set flops {}
set register ""
foreach inst [\$block getInsts] {
    set master [\$inst getMaster]
    if {[\$master findMTerm CLK] eq "NULL" || [\$master findMTerm Q] eq "NULL"} continue
    if {[string match "\${prefix}_*" [\$inst getName]]} {
        lappend flops [\$inst getLocation]
    } elseif {\$register eq ""} {
        set register \$inst
    }
}
set die [\$block getDieArea]
set step [ord::microns_to_dbu 20]
set best_distance -1
for {set x [\$die xMin]} {\$x < [\$die xMax]} {incr x \$step} {
    for {set y [\$die yMin]} {\$y < [\$die yMax]} {incr y \$step} {
        set nearest -1
        foreach flop \$flops {
            lassign \$flop fx fy
            set distance [expr {abs(\$x - \$fx) + abs(\$y - \$fy)}]
            if {\$nearest < 0 || \$distance < \$nearest} { set nearest \$distance }
        }
        if {\$nearest > \$best_distance} {
            set best_distance \$nearest
            set best [list \$x \$y]
        }
    }
}
\$register setLocation {*}\$best
puts "bad_input: moved [\$register getName] to [lmap value \$best { ord::dbu_to_microns \$value }],\
 [ord::dbu_to_microns \$best_distance] um from the nearest spare flop"
source $check
EOF
echo "spares_bad_input: checking $layout with one register moved beyond reach"
status=0
run_check "$work/far.tcl" "$work/far.log" || status=$?
if [ $status -ne 0 ] && grep -q '^spares: FAIL reach' "$work/far.log" \
    && grep -q '^bad_input: moved ' "$work/far.log"; then
    echo "spares_bad_input: pass, the check fails on the far register (exit $status)"
else
    echo "spares_bad_input: FAIL, the check did not catch the far register (exit $status)"
    exit 1
fi

# clock one spare flop ahead of its gate
cat > "$work/ungated.tcl" <<EOF
read_db $layout
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
    if {![string match "${prefix}_*" [\$inst getName]] || [\$inst findITerm GCLK] eq "NULL"} continue
    set clock [[\$inst findITerm CLK] getNet]
    foreach iterm [[[\$inst findITerm GCLK] getNet] getITerms] {
        if {[[\$iterm getMTerm] getName] ne "CLK"} continue
        \$iterm disconnect
        \$iterm connect \$clock
        puts "bad_input: [[\$iterm getInst] getName] clocked from [\$clock getName], ahead of [\$inst getName]"
        break
    }
    break
}
source $check
EOF
echo "spares_bad_input: checking $layout with one spare flop ahead of its gate"
status=0
run_check "$work/ungated.tcl" "$work/ungated.log" || status=$?
if [ $status -ne 0 ] && grep -q '^spares: FAIL flop nets' "$work/ungated.log" \
    && grep -q '^bad_input: .* clocked from ' "$work/ungated.log"; then
    echo "spares_bad_input: pass, the check fails on the ungated spare flop (exit $status)"
else
    echo "spares_bad_input: FAIL, the check did not catch the ungated spare flop (exit $status)"
    exit 1
fi

# move a register onto the spare flop of another domain that lies farthest from
# every spare flop of its own
cat > "$work/domain.tcl" <<EOF
read_db $layout
set block [ord::get_db_block]
proc root {net} {
    for {set depth 0} {\$depth < 60} {incr depth} {
        set driver ""
        foreach iterm [\$net getITerms] {
            if {[\$iterm isOutputSignal]} { set driver [\$iterm getInst] }
        }
        if {\$driver eq ""} { return \$net }
        if {[\$driver findITerm GCLK] ne "NULL"} {
            set net [[\$driver findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_} [[\$driver getMaster] getName]]} {
            set net [[\$driver findITerm A] getNet]
        } else {
            return \$net
        }
    }
    return \$net
}
set flops {}
set registers {}
foreach inst [\$block getInsts] {
    set master [\$inst getMaster]
    if {[\$master findMTerm CLK] eq "NULL" || [\$master findMTerm Q] eq "NULL"} continue
    set domain [[root [[\$inst findITerm CLK] getNet]] getName]
    if {[string match "${prefix}_*" [\$inst getName]]} {
        dict lappend flops \$domain [\$inst getLocation]
    } elseif {![dict exists \$registers \$domain]} {
        dict set registers \$domain \$inst
    }
}
set best_distance -1
dict for {domain register} \$registers {
    if {![dict exists \$flops \$domain]} continue
    dict for {other locations} \$flops {
        if {\$other eq \$domain} continue
        foreach location \$locations {
            lassign \$location x y
            set nearest -1
            foreach own [dict get \$flops \$domain] {
                lassign \$own fx fy
                set distance [expr {abs(\$x - \$fx) + abs(\$y - \$fy)}]
                if {\$nearest < 0 || \$distance < \$nearest} { set nearest \$distance }
            }
            if {\$nearest > \$best_distance} {
                set best_distance \$nearest
                set best [list \$register \$location]
            }
        }
    }
}
if {\$best_distance < 0} {
    puts "bad_input: one clock domain"
    exit 0
}
lassign \$best register location
\$register setLocation {*}\$location
puts "bad_input: moved [\$register getName] onto a spare flop of another domain,\
 [ord::dbu_to_microns \$best_distance] um from the nearest spare flop of its own"
source $check
EOF
echo "spares_bad_input: checking $layout with one register among the spare flops of another domain"
status=0
run_check "$work/domain.tcl" "$work/domain.log" || status=$?
if grep -q '^bad_input: one clock domain' "$work/domain.log"; then
    echo "spares_bad_input: one clock domain, so no register can stand among another domain's spares"
elif [ $status -ne 0 ] && grep -q '^spares: FAIL reach' "$work/domain.log" \
    && grep -q '^bad_input: moved .* onto a spare flop of another domain' "$work/domain.log"; then
    echo "spares_bad_input: pass, the check fails on the register far from its own domain's spares (exit $status)"
else
    echo "spares_bad_input: FAIL, the check did not catch the register far from its own domain's spares (exit $status)"
    exit 1
fi

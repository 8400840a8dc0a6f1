# Macro placement check

# Every block instance must be fixed, inside the core, on the manufacturing grid and
# clear of the others' halos.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [ord::microns_to_dbu $halo_x]
set halo_y [ord::microns_to_dbu $halo_y]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

set faults {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "$name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] + $halo_x && [$b xMin] < [$a xMax] + $halo_x
            && [$a yMin] < [$b yMax] + $halo_y && [$b yMin] < [$a yMax] + $halo_y} {
            lappend faults "[[lindex $macros $i] getName] and [[lindex $macros $j] getName] are closer than a halo"
        }
    }
}
if {[llength $faults]} {
    puts [join $faults \n]
    utl::error FLW 932 "[llength $faults] macro placement faults."
}
puts "macros: [llength $macros] placed legally"

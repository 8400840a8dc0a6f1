# Slice placement

# Find the slices
set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mig_slice"} {
        lappend slices [$inst getName]
    }
}
set slices [lsort $slices]
if {[llength $slices] != 4} {
    error "macros: expected four mig_slice instances, found [llength $slices]"
}

# Derive the corners from the outline
set side $::env(ENGINE_SIDE)
set width $::env(ENGINE_SLICE_WIDTH)
set height $::env(ENGINE_SLICE_HEIGHT)
set channel $::env(ENGINE_CHANNEL)
set edge $::env(ENGINE_EDGE)

# Snap the west column to the 0.48 um grid and keep the channel between the columns.
# The small term keeps a quotient that is whole but rounded just below from
# losing a grid step.
set west [expr {floor(($side - 2 * $width - $channel) / 2 / 0.48 + 1e-6) * 0.48}]
set east [expr {$west + $width + $channel}]
set south $edge
set north [expr {$side - $edge - $height}]

# Place each slice with its port corner toward the band's centre
set plan [list \
    [list [lindex $slices 0] $west $north R0] \
    [list [lindex $slices 1] $east $north MY] \
    [list [lindex $slices 2] $west $south MX] \
    [list [lindex $slices 3] $east $south R180]]
foreach entry $plan {
    lassign $entry name x y orientation
    puts "macros: $name at [format {%.2f %.2f} $x $y] $orientation"
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# Fix them and check that each corner is on the tracks
foreach name $slices {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set dbu [$block getDbUnitsPerMicron]
    foreach {value pitch} [list [$box xMin] 0.48 [$box yMin] 0.42] {
        if {$value % round($pitch * $dbu) != 0} {
            error "macros: $name corner [expr {double($value) / $dbu}] is off the $pitch um grid"
        }
    }
}

# Utilization report

# Standard-cell area over the core less the SRAM footprints (halos count as free),
# beside the layout's own figure, which counts the macros as used.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set ties 0
set buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master isFiller] || [string match *decap* [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *tie* [$master getName]]} { incr ties }
    if {[string match *_buf_* [$master getName]]} { incr buffers }
}
set free [expr {$core_area - $macro_area}]
set lines [list \
    [format "cells %d (%d tie, %d buffers), %.0f um2" $cells $ties $buffers $cell_area] \
    [format "core %.0f um2, SRAMs %.0f um2, free %.0f um2" $core_area $macro_area $free] \
    [format "utilization %.1f%% of the free core, %.1f%% with the SRAMs" \
        [expr {100 * $cell_area / $free}] [expr {100 * ($cell_area + $macro_area) / $core_area}]]]

# Band of the top
# The band is the core's width between the top of the south slices and the foot
# of the north slices, where regions.tcl fences the logic. The channels are the
# rest of the core that no slice covers: the strip between the two slice columns
# and the strips between the slices and the core edge. Cells placed there (clock
# trunk, port and repair buffers) are counted apart.
set south {}
set north {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mig_slice"} continue
    set box [$inst getBBox]
    if {[$box yMin] < ([$core yMin] + [$core yMax]) / 2} {
        lappend south [$box yMax]
    } else {
        lappend north [$box yMin]
    }
}
if {[llength $south] && [llength $north]} {
    set band_bottom [tcl::mathfunc::max {*}$south]
    set band_top [tcl::mathfunc::min {*}$north]
    set band_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [expr {$band_top - $band_bottom}]]}]
    set channel_area [expr {$free - $band_area}]
    set band_cells 0
    set band_cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [string match *decap* [$master getName]]} continue
        set box [$inst getBBox]
        if {[$box yMin] >= $band_bottom && [$box yMax] <= $band_top} {
            incr band_cells
            set band_cell_area [expr {$band_cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    lappend lines \
        [format "band y %.2f to %.2f um, %.0f um2; channels %.0f um2" [ord::dbu_to_microns $band_bottom] \
            [ord::dbu_to_microns $band_top] $band_area $channel_area] \
        [format "band cells %d, %.0f um2; channel cells %d, %.0f um2" $band_cells $band_cell_area \
            [expr {$cells - $band_cells}] [expr {$cell_area - $band_cell_area}]] \
        [format "band utilization %.1f%%" [expr {100 * $band_cell_area / $band_area}]]
}
puts "utilization: [join $lines "\nutilization: "]"

# write the report beside the flow's own
if {[info exists ::env(REPORTS_DIR)]} {
    set report [open $::env(REPORTS_DIR)/utilization.rpt w]
    puts $report [join $lines \n]
    close $report
}

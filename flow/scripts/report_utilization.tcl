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
puts "utilization: [join $lines "\nutilization: "]"

# write the report beside the flow's own
if {[info exists ::env(REPORTS_DIR)]} {
    set report [open $::env(REPORTS_DIR)/utilization.rpt w]
    puts $report [join $lines \n]
    close $report
}

# ECO repair on extracted wires: the ECO's own cells only

set work $::env(ECO_WORK)
read_db $::env(ECO_DB)
set block [ord::get_db_block]
puts "repair: read $::env(ECO_DB)"

# Time both corners on sign-off's extraction of the routed wires.
define_corners slow fast
foreach liberty $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $liberty }
foreach liberty $::env(ECO_FAST_LIBS) { read_liberty -corner fast $liberty }
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_LAYER_RC)

# Extract as sign-off does: nominal rules, capacitance 12% up at slow and down at fast.
proc extract_and_report {label} {
    global work
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    write_spef $work/repair_typ.spef
    set nominal [read [open $work/repair_typ.spef]]
    foreach {corner scale} {slow 1.12 fast 0.88} {
        regsub -line {^\*C_UNIT 1 } $nominal "*C_UNIT $scale " text
        set file [open $work/repair_$corner.spef w]
        puts -nonewline $file $text
        close $file
        read_spef -corner $corner $work/repair_$corner.spef
    }
    puts "repair: $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators
    report_checks -path_delay max -group_path_count 3 -format end
    report_checks -path_delay min -group_path_count 3 -format end
}
extract_and_report "before the repair"

# Hold every cell of the start database, so that only the ECO's cells are
# sized.
# Cells that the change's own edits added by name (ECO_OWN_PATTERNS) count as its own
proc ::eco_own_extra {name} {
    if {![info exists ::env(ECO_OWN_PATTERNS)]} { return 0 }
    foreach pattern $::env(ECO_OWN_PATTERNS) {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}
set own [dict create]
foreach line [split [string trim [read [open $::env(ECO_LISTS)]]] "\n"] {
    lassign [split $line \t] kind name
    if {$kind eq "added"} { dict set own $name 1 }
}
set held_before [dict create]
set start_places [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set held_before $name [$inst isDoNotTouch]
    if {[dict exists $own $name] || [::eco_own_extra $name] || [[$inst getMaster] isFiller]} continue
    dict set start_places $name [$inst getLocation]
    $inst setDoNotTouch 1
}
# Hold every net whose cells are all start cells too, so that the repair
# buffers no path of the start database: its own slack stands as signed off.
set held_nets 0
set ::eco_held_nets {}
set free_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set ours 0
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[dict exists $own $name] || [::eco_own_extra $name]} { set ours 1; break }
    }
    if {$ours} { incr free_nets; continue }
    if {[$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend ::eco_held_nets [$net getName]
    incr held_nets
}
puts "repair: [dict size $start_places] start cells and $held_nets start nets held, [dict size $own] cells of the ECO and their $free_nets nets free"

# Repair on the routed layout, with the fill out and the router in step.
set status_before [dict create]
foreach inst [$block getInsts] { dict set status_before [$inst getName] [$inst getPlacementStatus] }
remove_fillers
set_routing_layers -signal Metal2-TopMetal2 -clock Metal4-TopMetal2
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.35
foreach layer {Metal4 Metal5 TopMetal1 TopMetal2} {
    set_global_routing_layer_adjustment $layer 0.15
}
global_route -start_incremental
repair_design -slew_margin 12 -cap_margin 13
repair_timing -setup -setup_margin 0.5 -skip_pin_swap
repair_timing -hold -hold_margin 0.1 -skip_pin_swap

# Put back a start cell that the repair shifted, and legalize what the repair
# added around the start cells, each locked in its place.
set restored 0
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne $place} {
        puts "repair: start cell $name put back from [$inst getLocation] to $place"
        $inst setLocation {*}$place
        incr restored
    }
}
puts "repair: $restored start cells put back"
foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status_before $name]} { $inst setPlacementStatus [dict get $status_before $name] }
}
set moved 0
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error ECO 401 "Start cell $name was removed by the repair." }
    if {[$inst getLocation] ne $place} { puts "repair: start cell $name moved"; incr moved }
}
if {$moved} { utl::error ECO 402 "$moved start cells moved in the repair." }
check_placement -verbose
global_connect
global_route -end_incremental
detailed_route -output_drc $work/repair_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer TopMetal2 \
    -droute_end_iter 64 -verbose 1
check_antennas -report_file $work/repair_antenna.rpt
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
foreach inst [$block getInsts] {
    set name [$inst getName]
    $inst setDoNotTouch [expr {[dict exists $held_before $name] ? [dict get $held_before $name] : 0}]
}
foreach name $::eco_held_nets { [$block findNet $name] setDoNotTouch 0 }
extract_and_report "after the repair"
write_db $work/5_repair.odb
puts "repair: wrote $work/5_repair.odb"

# Functional ECO on a routed top: patch, place, route

set work $::env(ECO_WORK)
file mkdir $work
read_db $::env(ECO_START_DB)
foreach liberty $::env(ECO_LIBS) {
    read_liberty $liberty
}
set block [ord::get_db_block]
puts "eco: read $::env(ECO_START_DB)"

# Note every net's pins and every cell's place, to find what the ECO touches.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
}
set places_before [dict create]
set status_before [dict create]
foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [$inst getLocation]
    dict set status_before [$inst getName] [$inst getPlacementStatus]
}

# Take the fill out, so that new cells find room.
remove_fillers

# Route with the layers and adjustments of the start database's flow.
set_routing_layers -signal Metal2-TopMetal2 -clock Metal4-TopMetal2
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.35
foreach layer {Metal4 Metal5 TopMetal1 TopMetal2} {
    set_global_routing_layer_adjustment $layer 0.15
}
global_route -start_incremental

# Patch the netlist, then run the change's own edits
source [file join [file dirname [info script]] patch.tcl]
if {[info exists ::env(ECO_EXTRA_TCL)] && $::env(ECO_EXTRA_TCL) ne ""} {
    source $::env(ECO_EXTRA_TCL)
}

# Legalize the new cells with every start cell locked in its place.
foreach inst [$block getInsts] {
    if {[dict exists $status_before [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status_before $name]} { $inst setPlacementStatus [dict get $status_before $name] }
}
check_placement -verbose
global_connect

# Unroute the nets whose pins changed, and every net of a new cell.
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places_before $name] && [dict get $places_before $name] ne [$inst getLocation]} {
        puts "eco: start cell $name moved"
        incr moved
    }
}
puts "eco: $touched nets to route, $moved start cells moved"
if {$moved} { utl::error ECO 301 "$moved start cells moved in legalization." }
global_route -end_incremental
write_db $work/2_grt.odb
puts "eco: wrote $work/2_grt.odb"

# Route the touched nets; the router leaves the rest as it is.
detailed_route -output_drc $work/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer TopMetal2 \
    -droute_end_iter 64 -verbose 1
check_antennas -report_file $work/antenna.rpt
write_db $work/3_route.odb
puts "eco: wrote $work/3_route.odb"

# Fill the rows again.
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement -verbose
write_db $work/4_fill.odb
puts "eco: wrote $work/4_fill.odb"

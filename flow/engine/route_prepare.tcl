# Routing layers and slice pin diodes

# Reserve more of the lower layers, which carry the cells' pins and the band's
# crowding where the channels meet it.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
set_global_routing_layer_adjustment TopMetal2 0.15

# Put a diode beside each slice input and beside each gate that a slice output
# drives. The kit's antenna deck counts the slice's gates and drivers only where
# they join the top's wire on a lower metal, which the router cannot see, so
# every net across the slice edge is protected here.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set offset [ord::microns_to_dbu 4]
proc ::engine_diode {block diode net x y} {
    set inst [odb::dbInst_create $block $diode "antenna_slice_[incr ::engine_diodes]"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    # The clock nets of the hand-built tree are kept out of repair: lift that
    # for the connection alone.
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm A] connect $net
    $net setDoNotTouch $kept
    set_dont_touch [get_cells [$inst getName]]
}
set ::engine_diodes 0
foreach slice [$block getInsts] {
    if {![[$slice getMaster] isBlock]} continue
    set slice_box [$slice getBBox]
    foreach iterm [$slice getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]

        # slice inputs: beside the pin, in the band
        if {[$iterm isInputSignal]} {
            set y [expr {[$box yMin] > [$slice_box yMin] ? [$slice_box yMax] + $offset : [$slice_box yMin] - $offset}]
            ::engine_diode $block $diode $net $x $y
            continue
        }

        # slice outputs: beside each gate on the net
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
            lassign [[$load getInst] getLocation] load_x load_y
            ::engine_diode $block $diode $net $load_x $load_y
        }
    }
}
puts "route: $::engine_diodes diodes on the nets across the slice edges"

# Legalize the diodes and join them to the supplies
global_connect
detailed_placement
check_placement -verbose

# Pin regions for the first placement

# The first global placement, whose order the scan chains follow, takes the pins from
# these regions before the plan places them. Keep the regions as they are, or the
# cells move from where release 1.1 has them.

# Derive the band and the channels from the outline
set side $::env(ENGINE_SIDE)
set width $::env(ENGINE_SLICE_WIDTH)
set height $::env(ENGINE_SLICE_HEIGHT)
set channel $::env(ENGINE_CHANNEL)
set edge $::env(ENGINE_EDGE)
set west [expr {floor(($side - 2 * $width - $channel) / 2 / 0.48 + 1e-6) * 0.48}]
set band [format {%.2f-%.2f} [expr {$edge + $height}] [expr {$side - $edge - $height}]]
set middle [expr {$west + $width + $channel / 2}]

# Hold the north and south pins over the channel, a slice halo clear of each
# slice. The global router laid the net of a pin over a slice, or over its edge,
# straight across the slice, where no vertical track is free, and did not move
# it back into the channel.
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set centre [format {%.2f-%.2f} [expr {$middle - $channel / 2 + $halo}] [expr {$middle + $channel / 2 - $halo}]]

# Acquisition link on the west edge, along the band
set_io_pin_constraint -region left:$band -pin_names [get_ports {clk_acq acq_*}]

# Image port on the east edge, along the band
set_io_pin_constraint -region right:$band -pin_names [get_ports img_*]

# Register port on the north edge, over the channel between the north slices
set_io_pin_constraint -region top:$centre -pin_names [get_ports {clk_axi axi_*}]

# Clock at its planned place in the middle of the south edge, with the resets and scan beside it
source $::env(FLOW_SCRIPTS)/pin_plan.tcl
set clock {}
foreach row [lindex [read_pin_plan $::env(PIN_PLAN)] 0] {
    if {[dict get $row pin] eq "clk_core"} { set clock $row }
}
if {![llength $clock]} {
    utl::error FLW 982 "$::env(PIN_PLAN) has no row for clk_core."
}
place_pin -pin_name clk_core -layer [dict get $clock layer] \
    -location [list [dict get $clock x] [dict get $clock y]] \
    -pin_size [list [dict get $clock width] [dict get $clock height]]
set_io_pin_constraint -region bottom:$centre -pin_names [get_ports {rst_* test_mode scan_*}]

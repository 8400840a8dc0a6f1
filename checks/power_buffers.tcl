# Power of the repair buffers by kind

set slices {u_slice0 u_slice1 u_slice2 u_slice3}

# read the typical corner and the final netlists
puts "power: reading libraries"
foreach library $::env(POWER_LIBS) {
    read_liberty $library
}
puts "power: reading netlists"
read_verilog $::env(POWER_SLICE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design mig_engine
read_sdc $::env(POWER_SDC)

# read parasitics, the top's and one slice extraction for each copy
puts "power: reading parasitics"
read_spef $::env(POWER_TOP_SPEF)
foreach slice $slices {
    read_spef -path $slice $::env(POWER_SLICE_SPEF)
}

# read the window's activity
puts "power: reading activity from $::env(POWER_SAIF)"
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
if {[info exists ::env(POWER_LIST_UNANNOTATED)]} { report_activity_annotation -report_unannotated }
report_power -digits 4

# Sum the buffers, inverters and delay cells off the clock network by the name
# prefix that repair gave them and by cell, largest first.
set sums {}
set counts {}
foreach inst [get_cells -hierarchical *] {
    set cell [get_property $inst ref_name]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $cell]} continue
    set clock 0
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_driver] && [sta::is_clock $pin]} { set clock 1 }
    }
    $pins finish
    if {$clock} continue
    set leaf [lindex [split [get_full_name $inst] /] end]
    regsub {[0-9]+$} $leaf {} prefix
    if {[string match _* $leaf]} { set prefix synthesis }
    set key "$prefix $cell"
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    dict incr counts $key
    dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0.0) + $total}]
}
foreach {key value} [lsort -stride 2 -index 1 -real -decreasing $sums] {
    puts [format "BUFFERS %-40s %6d %8.4f mW" $key [dict get $counts $key] [expr {$value * 1e3}]]
}

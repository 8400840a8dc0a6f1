# Standard-cell power from simulated activity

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

# Sum the leaf cells by owner and kind. Macros are the SRAMs, which stay out of the
# standard-cell figure.
puts "power: summing instances"
set sums [dict create]
foreach inst [get_cells -hierarchical *] {
    set cell [get_property $inst ref_name]
    if {$cell eq "mig_slice"} continue
    set name [get_full_name $inst]
    set owner top
    foreach slice $slices {
        if {[string match "$slice/*" $name]} { set owner $slice }
    }
    set library_cell [get_lib_cells -quiet */$cell]
    if {$library_cell eq ""} continue
    if {[string match RM_IHPSG13_* $cell]} {
        set kind macro
    } elseif {[regexp {^sg13g2_(s?df|dl[hl]|sdl)} $cell]} {
        set kind sequential
    } elseif {[regexp {^sg13g2_(slgcp|lgcp)} $cell]} {
        set kind clock_gate
    } else {
        set kind combinational
    }
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    foreach {part value} [list internal $internal switching $switching leakage $leakage total $total] {
        set key "$owner,$kind,$part"
        set sum [expr {[dict exists $sums $key] ? [dict get $sums $key] : 0.0}]
        dict set sums $key [expr {$sum + $value}]
    }
}

# one line per owner and kind, in mW
foreach owner [concat top $slices] {
    foreach kind {sequential clock_gate combinational macro} {
        if {![dict exists $sums "$owner,$kind,total"]} continue
        set line [format "POWER %-9s %-14s" $owner $kind]
        foreach part {internal switching leakage total} {
            append line [format " %s %.6f" $part [expr {[dict get $sums "$owner,$kind,$part"] * 1e3}]]
        }
        puts $line
    }
}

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
# standard-cell figure. A second split moves every cell that drives the clock
# network, registers apart, from combinational to the clock tree, and gives the
# other buffers, inverters and delay cells as repair buffers within the logic. The
# timer's clock network decides, because the tree cells keep the names that each
# builder gave them.
puts "power: summing instances"
set sums [dict create]
set kinds {sequential clock_gate combinational macro clock_tree clock_buffer logic repair_buffer}
foreach owner [concat top $slices] {
    foreach kind [concat $kinds enable_register] {
        foreach part {internal switching leakage total cells} {
            dict set sums "$owner,$kind,$part" 0.0
        }
    }
}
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
        set split {}
    } elseif {[regexp {^sg13g2_(s?df|dl[hl]|sdl)} $cell]} {
        set kind sequential
        set split {}
        # Synthesis names a register with an enable after its $_DFFE_ or $_SDFFE_ cell.
        if {[regexp {\$_S?DFFE_} $name]} { set split enable_register }
    } elseif {[regexp {^sg13g2_(slgcp|lgcp)} $cell]} {
        set kind clock_gate
        set split clock_tree
    } else {
        set kind combinational
        set clock 0
        set pins [$inst pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {[$pin is_driver] && [sta::is_clock $pin]} { set clock 1 }
        }
        $pins finish
        if {$clock} {
            set split {clock_tree clock_buffer}
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
            set split {logic repair_buffer}
        } else {
            set split logic
        }
    }
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    foreach key [concat $kind $split] {
        foreach {part value} [list internal $internal switching $switching leakage $leakage total $total cells 1] {
            dict set sums "$owner,$key,$part" [expr {[dict get $sums "$owner,$key,$part"] + $value}]
        }
    }
}

# One line per owner and kind in mW, also for a kind without cells
foreach owner [concat top $slices] {
    foreach kind $kinds {
        set line [format "POWER %-9s %-14s" $owner $kind]
        foreach part {internal switching leakage total} {
            append line [format " %s %.6f" $part [expr {[dict get $sums "$owner,$kind,$part"] * 1e3}]]
        }
        if {[lsearch {clock_tree clock_buffer logic repair_buffer} $kind] >= 0} {
            append line [format " cells %d" [expr {int([dict get $sums "$owner,$kind,cells"])}]]
        }
        puts $line
    }
}

# The registers with an enable, apart, as a figure that no check judges
foreach owner [concat top $slices] {
    puts [format "REGISTERS %-9s enable cells %d total %.6f" $owner \
        [expr {int([dict get $sums "$owner,enable_register,cells"])}] \
        [expr {[dict get $sums "$owner,enable_register,total"] * 1e3}]]
}

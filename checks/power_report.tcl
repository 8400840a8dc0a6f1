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
set groups {enable_register gated_register mux_register register_gate unit_gate}
foreach owner [concat top $slices] {
    foreach kind [concat $kinds $groups] {
        foreach part {internal switching leakage total cells} {
            dict set sums "$owner,$kind,$part" 0.0
        }
    }
}

# cell kinds by library name
proc is_register {cell} { regexp {^sg13g2_(s?df|dl[hl]|sdl)} $cell }
proc is_clock_gate {cell} { regexp {^sg13g2_(slgcp|lgcp)} $cell }
proc is_repeater {cell} { regexp {^sg13g2_(buf|inv|dlygate)} $cell }

# Look a pin up on the instance itself, since names with brackets would be read as
# patterns by get_pins.
proc find_pin {inst port} {
    set pin [$inst find_pin $port]
    expr {$pin eq "NULL" ? "" : $pin}
}

proc clock_pin {inst} {
    foreach port {CLK GATE GATE_N} {
        set pin [find_pin $inst $port]
        if {$pin ne ""} { return $pin }
    }
    return ""
}

# Follow a clock pin back through buffers and inverters to the cell that drives it.
# Give the first clock gate, or nothing where the trace ends at a port, a
# multiplexer or any other cell. The answer is kept for every repeater on the way.
proc first_gate {pin} {
    global gate_of
    set passed {}
    set gate ""
    while {1} {
        set net [$pin net]
        if {$net eq "NULL" || $net eq ""} break
        set drivers [sta::net_driver_pins $net]
        if {[llength $drivers] != 1} break
        set driver [lindex $drivers 0]
        set inst [$driver instance]
        if {$inst eq "NULL" || $inst eq "" || [$driver is_top_level_port]} break
        set name [get_full_name $inst]
        if {[info exists gate_of($name)]} {
            set gate $gate_of($name)
            break
        }
        set cell [get_property $inst ref_name]
        if {[is_clock_gate $cell]} {
            set gate $name
            break
        }
        if {![is_repeater $cell]} break
        lappend passed $name
        set pin [find_pin $inst A]
        if {$pin eq ""} break
    }
    foreach name $passed { set gate_of($name) $gate }
    return $gate
}

# Count the cells that a clock gate's output reaches through buffers and inverters,
# as registers and as anything else (gates, SRAM clocks, multiplexers, ports).
proc gate_loads {inst} {
    set registers 0
    set others 0
    set pins [find_pin $inst GCLK]
    while {[llength $pins] > 0} {
        set pin [lindex $pins 0]
        set pins [lrange $pins 1 end]
        set net [$pin net]
        if {$net eq "NULL"} continue
        foreach load [sta::net_load_pins $net] {
            if {[$load is_top_level_port]} {
                incr others
                continue
            }
            set load_inst [$load instance]
            set cell [get_property $load_inst ref_name]
            if {[is_register $cell]} {
                incr registers
            } elseif {[is_repeater $cell]} {
                lappend pins {*}[find_pin $load_inst X] {*}[find_pin $load_inst Y]
            } else {
                incr others
            }
        }
    }
    return [list $registers $others]
}

# A clock gate written in the RTL is the cell u_cell of a mig_clock_gate instance
# named *_gate, and counts as a unit gate wherever it sits. Every gate of the top
# and the read data gates of each bank clock registers alone, as an inferred gate
# does, so position cannot tell them apart. Any other clock gate is a
# register-level gate when its output reaches registers alone, through buffers and
# inverters, and a unit gate when it also reaches a gate, an SRAM or a port.
proc is_register_gate {inst} {
    if {[regexp {_gate[./]u_cell$} [get_full_name $inst]]} { return 0 }
    lassign [gate_loads $inst] registers others
    expr {$registers > 0 && $others == 0}
}

set register_gates {}
set unit_gates 0
foreach inst [get_cells -hierarchical -quiet *] {
    if {[is_clock_gate [get_property $inst ref_name]]} {
        if {[is_register_gate $inst]} {
            dict set register_gates [get_full_name $inst] 1
        } else {
            incr unit_gates
        }
    }
}
puts "power: [dict size $register_gates] register-level gates and $unit_gates unit gates"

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
    } elseif {[is_register $cell]} {
        set kind sequential
        set split {}

        # Synthesis names a register with an enable after its $_DFFE_ or $_SDFFE_
        # cell, and keeps that name when a clock gate takes the enable's place.
        set enable [regexp {\$_S?DFFE_} $name]
        set pin [clock_pin $inst]
        set gated [expr {$pin ne "" && [dict exists $register_gates [first_gate $pin]]}]
        if {$enable} { lappend split enable_register }
        if {$gated} { lappend split gated_register }
        if {$enable && !$gated} { lappend split mux_register }
    } elseif {[is_clock_gate $cell]} {
        set kind clock_gate
        set split [list clock_tree [expr {[dict exists $register_gates $name] ? "register_gate" : "unit_gate"}]]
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
        } elseif {[is_repeater $cell]} {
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
        append line [format " cells %d" [expr {int([dict get $sums "$owner,$kind,cells"])}]]
        puts $line
    }
}

# Register groups and clock gates apart. The registers with an enable are those that
# synthesis named so, gated or not, and those that no register-level gate covers keep
# their enable multiplexer.
foreach owner [concat top $slices] {
    foreach {label group} {enable enable_register gated gated_register mux mux_register} {
        puts [format "REGISTERS %-9s %-6s cells %d total %.6f" $owner $label \
            [expr {int([dict get $sums "$owner,$group,cells"])}] \
            [expr {[dict get $sums "$owner,$group,total"] * 1e3}]]
    }
    foreach {label group} {register register_gate unit unit_gate} {
        puts [format "GATES %-9s %-8s cells %d total %.6f" $owner $label \
            [expr {int([dict get $sums "$owner,$group,cells"])}] \
            [expr {[dict get $sums "$owner,$group,total"] * 1e3}]]
    }
}

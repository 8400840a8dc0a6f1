# SRAM clock branch and repair after the tree

set block [ord::get_db_block]
set reach [ord::microns_to_dbu $::env(SLICE_SRAM_CLOCK_REACH)]
estimate_parasitics -placement

# Return the late arrival of the clock's rising edge at a pin, at one corner.
proc ::slice_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 [get_pins $pin] }
    if {![regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        utl::error FLW 953 "No clk_core arrival at $pin."
    }
    return $late
}

proc ::slice_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Collect the nets of the root gate's tree that carry the clock upright, from its
# output through the tree's buffers and inverters. Nets behind the other clock
# gates are left out, since they stop in some cycles.
set root [$block findNet $::slice_sram_clock_net]
set tree {}
set queue [list $root 0]
while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    if {!$inverted} { lappend tree $net }
    foreach sink [$net getITerms] {
        set master [[$sink getInst] getMaster]
        if {![$sink isInputSignal]} continue
        if {[string match sg13g2_buf_* [$master getName]]} {
            lappend queue [[[$sink getInst] findITerm X] getNet] $inverted
        } elseif {[string match sg13g2_inv_* [$master getName]]} {
            lappend queue [[[$sink getInst] findITerm Y] getNet] [expr {!$inverted}]
        }
    }
}
puts "tree: [llength $tree] nets in the tree of [$root getName]"

# Return the register behind a net, through buffers and delay cells.
proc ::slice_driving_register {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[$driver findITerm CLK] ne "NULL"} { return $driver }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [llength [$driver getITerms]] > 4} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Return the clock pins of the registers behind some pins, through buffers and gates.
proc ::slice_registers {pins} {
    set block [ord::get_db_block]
    set registers {}
    set queue {}
    foreach pin $pins { lappend queue [$block findITerm $pin] }
    while {[llength $queue]} {
        set queue [lassign $queue iterm]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set output [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm Y]}]
            foreach load [[$output getNet] getITerms] {
                if {[$load isInputSignal]} { lappend queue $load }
            }
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] eq "NULL"} {
            lappend registers [::slice_pin_name $iterm]
        } elseif {[$inst findITerm GCLK] ne "NULL"} {
            foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
                if {[$load isInputSignal]} { lappend queue $load }
            }
        }
    }
    return $registers
}
proc ::slice_mean {pins} {
    if {![llength $pins]} { utl::error FLW 954 "No registers to take a mean over." }
    set total 0.0
    foreach pin $pins { set total [expr {$total + [::slice_arrival $pin slow]}] }
    return [expr {$total / [llength $pins]}]
}
# root gate, its ungated branch and a sample of its registers
set root_gate ""
foreach inst [$block getInsts] {
    if {[string match *u_root_gate* [$inst getName]] && [$inst findITerm GCLK] ne "NULL"} { set root_gate $inst }
}
if {$root_gate eq ""} { utl::error FLW 955 "No root clock gate found." }
set ungated_pins {}
foreach iterm [[[$root_gate findITerm CLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $root_gate} { lappend ungated_pins [::slice_pin_name $iterm] }
}
set ungated [::slice_registers $ungated_pins]
set gated {}
set step 0
foreach pin [::slice_registers [list [::slice_pin_name [$root_gate findITerm CLK]]]] {
    if {[incr step] % 4 == 0} { lappend gated $pin }
}

# Hang each SRAM gate where its SRAM's clock comes earliest. An early SRAM clock
# eases the SRAM's long hold on its inputs and lengthens its read path, the slice's
# longest. The candidates are the earliest net of that tree within the reach and
# within 1.5, 2.25 and 3.4 times the reach: a nearer net can be so late that the
# SRAM clock lands after the registers that take its read data. Each candidate is
# tried and the earliest SRAM clock kept among those whose wire delays the root
# gate's registers by 20 ps at most (the root gate itself drives weakly), else the
# one that delays them least.
proc ::slice_distance {net x y} {
    set nearest 1e12
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] pin_x pin_y
        set nearest [expr {min($nearest, abs($pin_x - $x) + abs($pin_y - $y))}]
    }
    return $nearest
}
proc ::slice_sram_clock_pin {gate} {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "A_CLK"} { return [::slice_pin_name $iterm] }
    }
    utl::error FLW 956 "No SRAM clock pin behind [$gate getName]."
}

foreach name $::slice_sram_gates {
    set gate [$block findInst $name]
    lassign [$gate getLocation] x y
    set candidates {}
    for {set limit $reach} {$limit < 4 * $reach} {set limit [expr {$limit * 3 / 2}]} {
        set best ""
        set best_arrival 1e9
        foreach net $tree {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            if {$driver eq "" || [::slice_distance $net $x $y] > $limit} continue
            set arrival [::slice_arrival [::slice_pin_name $driver] slow]
            if {$arrival < $best_arrival} {
                set best $net
                set best_arrival $arrival
            }
        }
        if {$best ne "" && $best ni $candidates} { lappend candidates $best }
    }
    if {![llength $candidates]} {
        utl::error FLW 952 "No net of the clock tree within reach of $name."
    }
    set registers_before [::slice_mean $gated]
    set chosen ""
    set chosen_at 1e9
    set fallback ""
    set fallback_delay 1e9
    foreach net $candidates {
        set distance [ord::dbu_to_microns [::slice_distance $net $x $y]]
        [$gate findITerm CLK] connect $net
        estimate_parasitics -placement
        set at [::slice_arrival [::slice_sram_clock_pin $gate] slow]
        set delay [expr {[::slice_mean $gated] - $registers_before}]
        puts [format "tree: %s tried on %s, %.0f um away: SRAM clock %.3f ns, registers %+.3f ns (slow)" \
            $name [$net getName] $distance $at $delay]
        if {$delay <= 0.02 && $at < $chosen_at - 0.005} {
            set chosen $net
            set chosen_at $at
            set chosen_distance $distance
        }
        if {$delay < $fallback_delay} {
            lassign [list $net $at $distance $delay] fallback fallback_at fallback_distance fallback_delay
        }
        [$gate findITerm CLK] disconnect
    }
    if {$chosen eq ""} {
        lassign [list $fallback $fallback_at $fallback_distance] chosen chosen_at chosen_distance
    }
    puts [format "tree: %s on %s, %.0f um away, SRAM clock %.3f ns (slow)" $name [$chosen getName] \
        $chosen_distance $chosen_at]
    [$gate findITerm CLK] connect $chosen
}
estimate_parasitics -placement

# The ctl_* port-in registers run on the clock pin's own tree, ahead of the root
# gate, and the builder leaves them earlier than the port registers behind the
# gate. Put delay buffers ahead of that ungated branch until its registers' mean
# meets that of the root gate's tree (the port registers' spread counts against
# sign-off's skew window).
set head ""
set count 0
while {$count < 20} {
    set late [expr {[::slice_mean $gated] - [::slice_mean $ungated]}]
    if {$late < 0.06} break
    set load [expr {$head ne "" ? [get_pins $head/A] : [get_pins $ungated_pins]}]
    set head [get_full_name [insert_buffer -load_pins $load -buffer_cell sg13g2_buf_2 \
        -buffer_name clk_port_delay -net_name clk_port_delay]]
    incr count
    estimate_parasitics -placement
}
puts [format "tree: %d delay buffers ahead of %d ungated registers, %.3f ns from the root gate's registers (slow)" \
    $count [llength $ungated] [expr {[::slice_mean $gated] - [::slice_mean $ungated]}]]

# Report the advance of each SRAM clock on the registers that drive its data pins.
proc ::slice_report_advance {} {
    set block [ord::get_db_block]
    foreach name $::slice_sram_gates {
        set gate [$block findInst $name]
        set sram_clock ""
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "A_CLK"} { set sram_clock $iterm }
        }
        set sram [$sram_clock getInst]
        set registers {}
        foreach iterm [$sram getITerms] {
            if {![string match {A_DIN*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            set register [::slice_driving_register [$iterm getNet]]
            if {$register ne ""} { lappend registers "[$register getName]/CLK" }
        }
        set registers [lsort -unique $registers]
        set line "tree: [$sram getName] A_CLK advance on [llength $registers] data registers"
        foreach corner {slow fast} {
            set total 0.0
            foreach pin $registers { set total [expr {$total + [::slice_arrival $pin $corner]}] }
            set mean [expr {[llength $registers] ? $total / [llength $registers] : 0}]
            set at [::slice_arrival [::slice_pin_name $sram_clock] $corner]
            append line [format ", %s %.3f ns (A_CLK %.3f, registers %.3f)" $corner [expr {$mean - $at}] $at $mean]
        }
        puts $line
    }
}
::slice_report_advance

# Read the constraints again so that the port budgets follow the tree.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners, then legalize.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
::slice_report_advance

# Reports
set reports $::env(REPORTS_DIR)
report_worst_slack -max > $reports/4_slack.rpt
report_tns >> $reports/4_slack.rpt
report_worst_slack -min >> $reports/4_slack.rpt
report_clock_latency >> $reports/4_slack.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} > $reports/4_slow_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 > $reports/4_fast_hold_paths.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -endpoint_path_count 1 > $reports/4_slow_hold_paths.rpt
source $::env(FLOW_SCRIPTS)/report_utilization.tcl
puts "tree: reports in $reports"

# Clock tree report

# read the layout (TREE_DB), libraries, constraints and parasitics (TREE_SPEF, else estimates)
foreach name {TREE_DB TREE_LIBS TREE_SDC TREE_OUT} {
    if {![info exists ::env($name)]} {
        puts "tree_report: FAIL, $name is not set"
        exit 1
    }
}
set clock_name [expr {[info exists ::env(TREE_CLOCK)] ? $::env(TREE_CLOCK) : "clk_core"}]
set out $::env(TREE_OUT)
file mkdir $out

foreach lib $::env(TREE_LIBS) { read_liberty $lib }
read_db $::env(TREE_DB)
if {[info exists ::env(TREE_RC)]} { source $::env(TREE_RC) }
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
    read_spef $::env(TREE_SPEF)
    set parasitics "extracted ($::env(TREE_SPEF))"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
}

set block [ord::get_db_block]
proc ::tree_um {dbu} { return [ord::dbu_to_microns $dbu] }
proc ::tree_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return ""
}
proc ::tree_net_length {net} {
    set box [$net getTermBBox]
    set length 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend xs [$box xMin]
                lappend ys [$box yMin]
            }
        }
    }
    if {![llength $xs]} { return 0 }
    return [::tree_um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
# The rising clock edge leaves an inverting stage as a fall: take the earlier of the
# two transitions, since the other comes from the clock's falling edge.
proc ::tree_arrival {pin side} {
    set values {}
    foreach edge {rise fall} {
        set value [get_property [get_pins $pin] arrival_${side}_$edge]
        if {$value ne ""} { lappend values $value }
    }
    if {![llength $values]} { return "" }
    return [format %.4f [tcl::mathfunc::min {*}$values]]
}

# Walk the clock's network from its port: each cell with a clock input and an
# output that carries the clock is a node of the tree one level below its driver.
set port [$block findBTerm $clock_name]
if {$port eq "NULL"} {
    puts "tree_report: FAIL, no port $clock_name"
    exit 1
}
set queue [list [$port getNet] 0 "port"]
set cells {}
set registers {}
set macros {}
set seen {}
while {[llength $queue]} {
    set queue [lassign $queue net level parent]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set inst [$sink getInst]
        set master [$inst getMaster]
        set pin [$sink getMTerm]
        set pin_name "[$inst getName]/[$pin getName]"
        if {[$master isBlock]} {
            lappend macros [list $pin_name [expr {$level + 1}] $parent]
            continue
        }
        set output [::tree_output $inst]
        set is_gate [expr {[$inst findITerm GCLK] ne "NULL"}]
        set is_register [expr {!$is_gate && [$pin getName] eq "CLK"}]
        if {$is_register} {
            lappend registers [list $pin_name [expr {$level + 1}] $parent]
        } elseif {$output ne ""} {
            # buffer, inverter, clock gate or clock multiplexer
            if {$is_gate && [$pin getName] ne "CLK"} continue
            set out_net [$output getNet]
            set fanout [llength [$out_net getITerms]]
            set out_pin "[$inst getName]/[[$output getMTerm] getName]"
            lassign [$inst getLocation] x y
            lappend cells [list [$inst getName] [expr {$level + 1}] [$master getName] [expr {$fanout - 1}] \
                [format %.1f [::tree_net_length $out_net]] [::tree_arrival $out_pin max] \
                [format %.1f [::tree_um $x]] [format %.1f [::tree_um $y]] $parent]
            lappend queue $out_net [expr {$level + 1}] [$inst getName]
        }
    }
}

# registers, with the SDC's derates and without them (the insertion delay)
set timed {}
foreach row $registers {
    lassign $row pin level parent
    set early [::tree_arrival $pin min]
    set late [::tree_arrival $pin max]
    if {$late ne ""} { lappend timed [list $pin $level $parent $early $late] }
}
unset_timing_derate
set file [open $out/registers.tsv w]
puts $file "pin\tlevel\tearly_ns\tlate_ns\tlatency_ns\tdriver"
set lates {}
set latencies {}
set means {}
set by_level {}
foreach row $timed {
    lassign $row pin level parent early late
    set latency [::tree_arrival $pin max]
    puts $file [join [list $pin $level $early $late $latency $parent] \t]
    lappend lates [list $late $pin $level $parent]
    lappend latencies $latency
    lappend means [expr {($early + $late) / 2.0}]
    dict incr by_level $level
}
close $file
if {![llength $lates]} {
    puts "tree_report: FAIL, no register of $clock_name has an arrival"
    exit 1
}

# cells
set file [open $out/cells.tsv w]
puts $file "cell\tlevel\tmaster\tfanout\tnet_um\tarrival_ns\tx_um\ty_um\tdriver"
set cells_by_level {}
set masters {}
foreach row $cells {
    puts $file [join $row \t]
    dict incr cells_by_level [lindex $row 1]
    dict incr masters [lindex $row 2]
}
close $file

set sorted [lsort -real -index 0 $lates]
set first [lindex $sorted 0]
set last [lindex $sorted end]
set summary [open $out/summary.txt w]
proc ::tree_say {channel text} { puts $channel $text; puts "tree_report: $text" }
::tree_say $summary "database $::env(TREE_DB), $parasitics, clock $clock_name"
::tree_say $summary [format "registers %d, latency %.3f to %.3f ns, mean %.3f ns (no derate)" [llength $latencies] \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
    [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]
::tree_say $summary [format "late arrival %.3f to %.3f ns, mean of early and late %.3f ns (the SDC's derates)" \
    [lindex $first 0] [lindex $last 0] [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]]
::tree_say $summary [format "register levels %s" [join [lmap {level count} [lsort -integer -stride 2 -index 0 $by_level] {format "%d:%d" $level $count}] " "]]
::tree_say $summary [format "tree cells %d, by level %s" [llength $cells] \
    [join [lmap {level count} [lsort -integer -stride 2 -index 0 $cells_by_level] {format "%d:%d" $level $count}] " "]]
::tree_say $summary [format "tree cells by master %s" \
    [join [lmap {master count} [lsort -stride 2 -index 0 $masters] {format "%s:%d" $master $count}] " "]]
::tree_say $summary [format "macro clock pins %s" [join [lmap row $macros {lindex $row 0}] " "]]

# path of the latest register, cell by cell back to the port
set index {}
foreach row $cells { dict set index [lindex $row 0] $row }
foreach {label row} [list earliest $first latest $last] {
    lassign $row late pin level parent
    ::tree_say $summary [format "%s register %s, level %d, %.3f ns; its path:" $label $pin $level $late]
    set chain {}
    while {$parent ne "port"} {
        set cell [dict get $index $parent]
        set chain [linsert $chain 0 $cell]
        set parent [lindex $cell end]
    }
    foreach cell $chain {
        lassign $cell name level master fanout length arrival x y
        ::tree_say $summary [format "  %2d  %-22s fanout %3d  net %7.1f um  out %s ns  at (%s, %s)  %s" \
            $level $master $fanout $length $arrival $x $y $name]
    }
}

# registers and latency behind each clock gate
set gates {}
foreach row $cells {
    if {[string match *lgcp* [lindex $row 2]]} { lappend gates [lindex $row 0] }
}
foreach gate $gates {
    set behind {}
    foreach row $lates {
        lassign $row late pin level parent
        set node $parent
        while {$node ne "port" && $node ne $gate} { set node [lindex [dict get $index $node] end] }
        if {$node eq $gate} { lappend behind $late }
    }
    set gate_row [dict get $index $gate]
    if {[llength $behind]} {
        ::tree_say $summary [format "gate %s at level %d, out %s ns: %d registers, %.3f to %.3f ns" $gate \
            [lindex $gate_row 1] [lindex $gate_row 5] [llength $behind] \
            [tcl::mathfunc::min {*}$behind] [tcl::mathfunc::max {*}$behind]]
    } else {
        ::tree_say $summary [format "gate %s at level %d, out %s ns: no registers" $gate \
            [lindex $gate_row 1] [lindex $gate_row 5]]
    }
}
close $summary
puts "tree_report: wrote $out"

# Clock arrival at the port registers of every slice copy and the center

source [file join [file dirname [info script]] flat_load.tcl]

set clock clk_core
set period [get_property [get_clocks $clock] period]

# The window is the wider of a share of the period and a fixed time, as sign-off
# takes it for a design with macros. The floorplan aims at the narrower one.
set window [expr {max($::env(SKEW_WINDOW_PCT) / 100.0 * $period, $::env(SKEW_WINDOW_NS))}]
set aim $::env(SKEW_AIM_NS)

# Take each rising-edge register's latency midway between early and late, and
# leave out macros and clock gates, which are no sinks of the tree.
set latency [dict create]
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    if {[llength [get_pins -quiet -of_objects $cell -filter "is_clock == 1 && direction == output"]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} continue
    dict set latency [get_full_name $cell] [expr {($early + $late) / 2.0}]
}
if {![dict size $latency]} {
    puts "flat: FAIL, no register of $clock has a propagated arrival"
    exit 1
}
set values [dict values $latency]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
puts [format "flat: %s at %s, %d registers, latency %.3f to %.3f ns, mean %.3f ns, window %.3f ns" \
    $clock $corner [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean $window]

# port registers of each slice copy and of the center
set groups {}
foreach slice $slices {
    lappend groups $slice [lmap pattern {
        ctl_*_q* slice_id_q* xm_req_*_q* xm_rsp_*_q* xs_req_*_q* xs_rsp_*_q*
    } { string cat $slice/ $pattern }]
}
lappend groups center {u_crossbar/xs_req_* u_crossbar/xm_rsp_* u_sequencer/ctl_* u_sequencer/done_in*}

set failed 0
set results [open $out/port_skew.tsv w]
puts $results [join [list $mode $corner all [llength $values] [format %.4f $mean] \
    [format %.4f [tcl::mathfunc::min {*}$values]] [format %.4f [tcl::mathfunc::max {*}$values]] \
    [format %.4f $window] {} {}] \t]
foreach {group patterns} $groups {
    set names {}
    foreach pattern $patterns {
        foreach cell [get_cells -quiet $pattern] {
            set name [get_full_name $cell]
            if {[dict exists $latency $name]} { lappend names $name }
        }
    }
    if {![llength $names]} {
        puts "flat: FAIL, no clocked port register found in $group"
        set failed 1
        continue
    }
    set times [lmap name $names { dict get $latency $name }]
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    set own [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set offsets [lmap time $times { expr {abs($time - $mean)} }]
    set farthest [tcl::mathfunc::max {*}$offsets]
    set far_name [lindex $names [lsearch -exact -real $offsets $farthest]]
    set over [llength [lmap offset $offsets { if {$offset > $window} { set offset } else continue }]]
    set over_aim [llength [lmap offset $offsets { if {$offset > $aim} { set offset } else continue }]]
    puts [format "flat:   %-8s %4d port registers  latency %.3f to %.3f ns  mean %.3f ns  skew %.3f ns  farthest %.3f ns from the mean (%s)  %d over the window, %d over %.3f ns" \
        $group [llength $names] $least $most $own [expr {$most - $least}] $farthest $far_name $over $over_aim $aim]
    puts $results [join [list $mode $corner $group [llength $names] [format %.4f $own] [format %.4f $least] \
        [format %.4f $most] [format %.4f $farthest] $over $over_aim] \t]
    if {$over} { set failed 1 }
}
close $results

if {$failed} {
    puts "flat: FAIL, port registers lie outside the skew window at $corner"
    exit 1
}
puts "flat: port register skew passes at $corner"

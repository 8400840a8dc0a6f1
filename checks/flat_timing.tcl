# Flat setup and hold across the slice boundary

source [file join [file dirname [info script]] flat_load.tcl]

# full reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {cap slew fanout} \
    -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {cap slew fanout} \
    -digits 3 > $out/hold.rpt

# worst and total negative slack
set failed 0
set results [open $out/flat_timing.tsv w]
foreach {side check} {max setup min hold} {
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    set failing [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 \
        -endpoint_path_count 1]]
    puts [format "flat: %-5s %-5s %-16s WNS %8.3f ns  TNS %9.3f ns  %d failing endpoints" \
        $mode $check $corner $worst $total $failing]
    puts $results [join [list $mode $corner $check all [format %.4f $worst] [format %.4f $total] $failing] \t]
    if {$worst < 0} { set failed 1 }
}

# Find the worst paths that enter or leave a slice copy, through its signal pins.
set boundary {}
foreach slice $slices {
    lappend boundary {*}[get_pins $slice/* -filter "name != clk_core"]
}
foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 200 \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        puts "flat: FAIL, no $check path crosses a slice boundary"
        set failed 1
        continue
    }
    set rows {}
    foreach end $ends {
        set to [get_full_name [get_property $end endpoint]]
        set kind [expr {[regexp {/(RESET_B|SET_B)$} $to] ? "reset" : "data"}]
        lappend rows [list [get_property $end slack] $kind \
            [get_full_name [get_property $end startpoint]] $to]
    }
    set rows [lsort -real -index 0 $rows]

    # List the reset paths apart, so that they do not hide the data paths.
    foreach kind {data reset} {
        puts "flat: worst $check $kind paths across a slice boundary"
        foreach row [lrange [lsearch -all -inline -index 1 $rows $kind] 0 9] {
            lassign $row slack kind from to
            puts [format "flat:   %8.3f  %s -> %s" $slack $from $to]
            puts $results [join [list $mode $corner $check crossing_$kind [format %.4f $slack] $from $to] \t]
        }
    }
    report_checks -path_delay $side -through $boundary -format full_clock_expanded -fields {cap slew fanout} \
        -digits 3 > $out/crossing_$check.rpt
}
close $results

if {$failed} {
    puts "flat: FAIL, $mode at $corner has negative slack or no boundary path"
    exit 1
}
puts "flat: $mode at $corner passes"

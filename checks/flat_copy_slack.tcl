# Worst boundary slack of each slice copy

source [file join [file dirname [info script]] flat_load.tcl]

# time each copy's signal pins on their own
foreach slice $slices {
    set pins [get_pins $slice/* -filter "name != clk_core"]
    foreach {side check} {max setup min hold} {
        set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1000 \
            -endpoint_path_count 1 -sort_by_slack]
        set worst {}
        foreach end $ends {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name [get_property $end startpoint]] \
                    [get_full_name [get_property $end endpoint]]]
            }
        }
        lassign $worst slack from to
        puts [format "flat: copy %s %s %s %s %.4f %s -> %s (%d paths)" $mode $corner $slice $check $slack $from $to [llength $ends]]
    }
}

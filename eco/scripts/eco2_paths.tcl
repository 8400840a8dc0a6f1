# ECO 2 paths at the changed pins, one corner and mode a session

set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
foreach liberty $::env(PATHS_LIBS) { read_liberty $liberty }
read_db $::env(PATHS_DB)
# The mode's constraints, with the tree built, read after the parasitics so
# that the port budgets follow the extracted clock arrivals
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
puts "paths: $mode at $corner, parasitics $::env(PATHS_SPEF)"

# Find the changed pins from the patch's list of used spares and the pins it
# moved: the new register's data and scan inputs, the scan input after it, the
# gate's enable and the two read registers' data inputs.
set block [ord::get_db_block]
set pins {}
foreach name $::env(PATHS_PINS) {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { utl::error ECO 501 "Pin $name is missing." }
    lappend pins $pin
}

set failed 0
foreach pin $pins {
    set name [get_full_name $pin]
    # Setup is judged at the slow corner and hold at the fast one, as the
    # targets are given.
    foreach {kind limit} [expr {$corner eq "slow" ? [list max $::env(PATHS_SETUP)] : [list min $::env(PATHS_HOLD)]}] {
        set paths [find_timing_paths -to $pin -path_delay $kind -group_path_count 1]
        if {![llength $paths]} {
            puts [format "paths: %-4s %-60s no timed path" $kind $name]
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set pass [expr {$slack >= $limit}]
        if {!$pass} { incr failed }
        puts [format "paths: %-4s %-60s %8.3f ns from %s%s" $kind $name $slack $start [expr {$pass ? "" : " (FAIL, under $limit)"}]]
    }
}
if {$failed} { utl::error ECO 502 "$failed path ends under their limit at $corner in $mode." }
puts "paths: every changed pin within its limits at $corner in $mode"

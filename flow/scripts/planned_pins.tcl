# Planned pins

source $::env(FLOW_SCRIPTS)/pin_plan.tcl
set plan $::env(PIN_PLAN)
set block [ord::get_db_block]
set die [$block getDieArea]

# Stop on a port without a row or a row without its port
lassign [read_pin_plan $plan] rows faults
foreach fault $faults {
    puts "pins: $fault"
}
if {[llength $faults]} {
    utl::error FLW 980 "$plan: [llength $faults] rows or ports do not match."
}

# Read the spacing and corner keep-out that place_pins would keep
set spacing 0
set in_tracks 0
set corner 0
set options [expr {[info exists ::env(PLACE_PINS_ARGS)] ? $::env(PLACE_PINS_ARGS) : ""}]
foreach {option value} [concat $options {{} {}}] {
    switch -- $option {
        -min_distance { set spacing $value }
        -corner_avoidance { set corner [ord::microns_to_dbu $value] }
    }
}
if {"-min_distance_in_tracks" in $options} { set in_tracks 1 }

# Check every row against its edge, its layer's tracks and its neighbours
set along {}
foreach row $rows {
    set pin [dict get $row pin]
    set layer [[ord::get_db_tech] findLayer [dict get $row layer]]
    set grid [expr {$layer eq "NULL" ? "NULL" : [$block findTrackGrid $layer]}]
    if {$grid eq "NULL"} {
        lappend faults "$pin: no tracks on [dict get $row layer]"
        continue
    }
    set box [planned_box $row]
    set edge [die_edge $box $die]
    if {$edge ne [dict get $row edge]} {
        lappend faults "$pin: planned on the [dict get $row edge] edge, its box lies on $edge"
    }
    if {[$layer getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] origin count step
        set position [ord::microns_to_dbu [dict get $row x]]
        set low [$die xMin]
        set high [$die xMax]
    } else {
        lassign [$grid getGridPatternY 0] origin count step
        set position [ord::microns_to_dbu [dict get $row y]]
        set low [$die yMin]
        set high [$die yMax]
    }
    if {($position - $origin) % $step} {
        lappend faults "$pin: [ord::dbu_to_microns $position] um is off the [$layer getName] tracks"
    }
    if {$position - $low < $corner || $high - $position < $corner} {
        lappend faults "$pin: within [ord::dbu_to_microns $corner] um of a corner"
    }
    set least [expr {$in_tracks ? $spacing * $step : [ord::microns_to_dbu $spacing]}]
    dict lappend along "$edge [$layer getName]" [list $position $pin $least]
}
dict for {key places} $along {
    set places [lsort -integer -index 0 $places]
    foreach first [lrange $places 0 end-1] second [lrange $places 1 end] {
        if {[lindex $second 0] - [lindex $first 0] < [lindex $first 2]} {
            lappend faults "[lindex $first 1] and [lindex $second 1]: closer than [ord::dbu_to_microns [lindex $first 2]] um on $key"
        }
    }
}
foreach fault $faults {
    puts "pins: $fault"
}
if {[llength $faults]} {
    utl::error FLW 981 "$plan: [llength $faults] rows break the edge, track or spacing rules."
}

# Place each pin as planned, fixed
foreach row $rows {
    place_pin -pin_name [dict get $row pin] -layer [dict get $row layer] \
        -location [list [dict get $row x] [dict get $row y]] \
        -pin_size [list [dict get $row width] [dict get $row height]]
}
puts "pins: placed [llength $rows] pins from $plan"

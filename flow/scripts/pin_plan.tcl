# Pin plan

# Return the plan's rows, each a dict keyed by the header, and the faults found in
# matching them to the block's signal ports: a port without a row, a row without a
# port, a second row for one port, or a direction that differs.
proc read_pin_plan {path} {
    set rows {}
    set faults {}
    set header {}
    set file [open $path]
    set number 0
    foreach line [split [read $file] \n] {
        incr number
        if {[regexp {^\s*(#|$)} $line]} continue
        set fields [split $line \t]
        if {![llength $header]} {
            set header $fields
            continue
        }
        if {[llength $fields] != [llength $header]} {
            lappend faults "line $number has [llength $fields] fields, not [llength $header]"
            continue
        }
        set row {}
        foreach name $header value $fields {
            dict set row $name $value
        }
        lappend rows $row
    }
    close $file
    foreach name {pin direction edge layer x y width height} {
        if {$name ni $header} { lappend faults "no column $name" }
    }
    if {[llength $faults]} {
        return [list {} $faults]
    }

    # match the rows to the ports
    set planned {}
    foreach row $rows {
        set pin [dict get $row pin]
        if {[dict exists $planned $pin]} {
            lappend faults "$pin has two rows"
        }
        dict set planned $pin 1
        set port [get_ports -quiet $pin]
        if {[llength $port] != 1} {
            lappend faults "$pin names no port"
        } elseif {[get_property $port direction] ne [dict get $row direction]} {
            lappend faults "$pin is an [get_property $port direction] port, planned as [dict get $row direction]"
        }
    }
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![dict exists $planned [$bterm getName]]} {
            lappend faults "[$bterm getName] has no row"
        }
    }
    list $rows $faults
}

# Return the edge of the die that a box lies on, or "none".
proc die_edge {box die} {
    set edges {}
    if {[lindex $box 0] <= [$die xMin]} { lappend edges west }
    if {[lindex $box 1] <= [$die yMin]} { lappend edges south }
    if {[lindex $box 2] >= [$die xMax]} { lappend edges east }
    if {[lindex $box 3] >= [$die yMax]} { lappend edges north }
    expr {[llength $edges] == 1 ? [lindex $edges 0] : "none"}
}

# Return the plan's box of a row in database units.
proc planned_box {row} {
    set x [ord::microns_to_dbu [dict get $row x]]
    set y [ord::microns_to_dbu [dict get $row y]]
    set half_width [expr {[ord::microns_to_dbu [dict get $row width]] / 2}]
    set half_height [expr {[ord::microns_to_dbu [dict get $row height]] / 2}]
    list [expr {$x - $half_width}] [expr {$y - $half_height}] \
        [expr {$x + $half_width}] [expr {$y + $half_height}]
}

# Return the number of planned pins and every fault of the open block against the
# plan: a port or row unmatched, or a pin whose shape is not the planned one.
proc pin_plan_faults {path} {
    if {![file readable $path]} {
        return [list 0 [list "no plan at '$path'"]]
    }
    lassign [read_pin_plan $path] rows faults
    set block [ord::get_db_block]
    set die [$block getDieArea]
    foreach row $rows {
        set pin [dict get $row pin]
        set bterm [$block findBTerm $pin]
        if {$bterm eq "NULL"} continue
        set found {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set planned [list [concat [dict get $row layer] [planned_box $row]]]
        if {$found eq $planned} continue
        set places [lmap shape $found {
            lassign $shape layer x0 y0 x1 y1
            format "%s %s %.3f %.3f" [die_edge [lrange $shape 1 4] $die] $layer \
                [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]
        }]
        lappend faults [format "%s planned %s %s %.3f %.3f, found %s" $pin [dict get $row edge] \
            [dict get $row layer] [dict get $row x] [dict get $row y] \
            [expr {[llength $places] ? [join $places ", "] : "unplaced"}]]
    }
    list [llength $rows] $faults
}

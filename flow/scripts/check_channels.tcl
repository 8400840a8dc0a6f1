# Slice channel check

# Read the limit and the flow's channel settings
proc number {name} {
    if {![info exists ::env($name)]} {
        puts "channels: FAIL, $name is not set"
        exit 1
    }
    if {![string is double -strict $::env($name)]} {
        puts "channels: FAIL, $name is '$::env($name)', not a number"
        exit 1
    }
    return $::env($name)
}
set limit [number CHANNEL_LIMIT]
set channel_setting [number ENGINE_CHANNEL]
set edge_setting [number ENGINE_EDGE]

# Load the database unless a block is already open
if {[ord::get_db_block] eq "NULL"} {
    if {![info exists ::env(PLACED_DESIGN)] || ![file isfile $::env(PLACED_DESIGN)]} {
        puts "channels: FAIL, no database in PLACED_DESIGN ([expr {[info exists ::env(PLACED_DESIGN)] ? $::env(PLACED_DESIGN) : "not set"}])"
        exit 1
    }
    puts "channels: reading $::env(PLACED_DESIGN)"
    read_db $::env(PLACED_DESIGN)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit_dbu [expr {round($limit * $dbu)}]

set failures {}
proc check {item pass figure} {
    puts [format "channels: %-4s %-22s %s" [expr {$pass ? "pass" : "FAIL"}] $item $figure]
    if {!$pass} { lappend ::failures $item }
}

# Hold the settings that the slice placement reads
check "ENGINE_CHANNEL" [expr {$channel_setting >= 0 && $channel_setting <= $limit}] \
    "$channel_setting um in the flow settings, limit $limit um"
check "ENGINE_EDGE" [expr {$edge_setting >= 0 && $edge_setting <= $limit}] \
    "$edge_setting um in the flow settings, limit $limit um"

# Find the slices by their master
set slices {}
set unplaced {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mig_slice"} continue
    set box [$inst getBBox]
    lappend slices [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend unplaced "[$inst getName] [$inst getPlacementStatus]"
    }
}
puts "channels: found [llength $slices] mig_slice instances [join [lsort [lmap slice $slices { lindex $slice 0 }]] ", "]"
if {[llength $slices] != 4} {
    puts "channels: FAIL, expected exactly four mig_slice instances, found [llength $slices]"
    exit 1
}
if {[llength $unplaced]} {
    puts "channels: FAIL, slices not placed: [join $unplaced ", "]"
    exit 1
}

# Split the slices into a south and a north row, each west to east
set slices [lsort -integer -index 2 $slices]
set south [lsort -integer -index 1 [lrange $slices 0 1]]
set north [lsort -integer -index 1 [lrange $slices 2 3]]
set in_rows 1
foreach row [list $south $north] {
    lassign $row west east
    if {[lindex $west 2] >= [lindex $east 4] || [lindex $east 2] >= [lindex $west 4]} { set in_rows 0 }
}
set south_top [expr {max([lindex $south 0 4], [lindex $south 1 4])}]
set north_bottom [expr {min([lindex $north 0 2], [lindex $north 1 2])}]
if {$north_bottom < $south_top} { set in_rows 0 }
check "rows" $in_rows \
    "north [lindex $north 0 0] [lindex $north 1 0], south [lindex $south 0 0] [lindex $south 1 0]"

# Measure the gap between the slices of each row
proc measure {item gap between} {
    check $item [expr {$gap >= 0 && $gap <= $::limit_dbu}] \
        [format "%.2f um %s, limit %s um" [ord::dbu_to_microns $gap] $between $::limit]
}
foreach side {north south} {
    lassign [set $side] west east
    measure "$side column gap" [expr {[lindex $east 1] - [lindex $west 3]}] \
        "between [lindex $west 0] and [lindex $east 0]"
}

# Measure each slice's outer edge to the die edge
set die [$block getDieArea]
foreach slice $north {
    measure "north edge [lindex $slice 0]" [expr {[$die yMax] - [lindex $slice 4]}] "to the die's north edge"
}
foreach slice $south {
    measure "south edge [lindex $slice 0]" [expr {[lindex $slice 2] - [$die yMin]}] "to the die's south edge"
}

# Result
if {[llength $failures]} {
    puts "channels: [llength $failures] checks fail: [join $failures ", "]"
    exit 1
}
puts "channels: every check passes"

# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(SPARE_PREFIX)
set cluster_count $::env(SPARE_CLUSTERS)
set plan_reach [ord::microns_to_dbu [expr {$::env(SPARE_REACH) - $::env(SPARE_MARGIN)}]]
set pitch [ord::microns_to_dbu $::env(SPARE_SITE_PITCH)]

# Read the cluster mix
set mix {}
set flop_master ""
foreach {name count} $::env(SPARE_MIX) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 940 "Spare cell $name is not in the libraries."
    }
    dict set mix $master $count
    if {[$master findMTerm CLK] ne "NULL"} { set flop_master $master }
}
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
if {$flop_master eq "" || $tie_master eq "NULL"} {
    utl::error FLW 941 "SPARE_MIX needs a flip-flop and SPARE_TIE_CELL a tie cell."
}
set tie_pin [lindex [lmap mterm [$tie_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} { $mterm getName } else continue
}] 0]
set tie_fanout $::env(SPARE_TIE_FANOUT)

# Return the signal inputs of a master that a spare cell ties off. A flop keeps
# its clock and reset.
proc spare_tied_inputs {master} {
    lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
        if {[$mterm getName] in {CLK RESET_B}} continue
        $mterm getName
    }
}

# Size one cluster
set tied_pins 0
set cluster_area 0
set cluster_cells 0
dict for {master count} $mix {
    incr tied_pins [expr {$count * [llength [spare_tied_inputs $master]]}]
    incr cluster_cells $count
    set cluster_area [expr {$cluster_area + $count * [$master getWidth] * [$master getHeight]}]
}
set ties [expr {($tied_pins + $tie_fanout - 1) / $tie_fanout}]
incr cluster_cells $ties
set cluster_area [expr {$cluster_area + $ties * [$tie_master getWidth] * [$tie_master getHeight]}]
set cluster_um2 [expr {$cluster_area / pow([$block getDbUnitsPerMicron], 2)}]
puts [format "spares: %d clusters of %d cells, %.1f um2 each, %d tie cells for %d inputs" \
    $cluster_count $cluster_cells $cluster_um2 $ties $tied_pins]

# Find the core clock, and the reset that clears most registers on it
set clock_port [$block findBTerm $::env(SPARE_CLOCK_PORT)]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    utl::error FLW 942 "No clock port $::env(SPARE_CLOCK_PORT)."
}
set clock_net [$clock_port getNet]

# Return the net that feeds a net through buffers and clock gates.
proc spare_source {net} {
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return $net }
        set master [$driver getMaster]
        if {[$master findMTerm GCLK] ne "NULL"} {
            set net [[$driver findITerm CLK] getNet]
            continue
        }
        set inputs [lmap mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { $mterm getName } else continue
        }]
        if {[llength $inputs] != 1 || [$master findMTerm X] eq "NULL"} { return $net }
        set net [[$driver findITerm [lindex $inputs 0]] getNet]
    }
    return $net
}

# Return whether a tie cell drives a net.
proc spare_constant {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach mterm [[[$iterm getInst] getMaster] getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { return 0 }
        }
        return 1
    }
    return 0
}

# Collect the registers, and the reset roots of those on the core clock
set registers {}
set reset_roots {}
set reset_of {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL"} continue
    if {[string match "${prefix}_*" [$inst getName]]} continue
    lappend registers $inst
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
    if {[spare_source [[$inst findITerm CLK] getNet]] ne $clock_net} continue
    set root [spare_source [$reset getNet]]
    if {[spare_constant $root]} continue
    dict incr reset_roots [$root getName]
    dict set reset_of $inst [list $root [$reset getNet]]
}
if {![dict size $reset_roots]} {
    utl::error FLW 943 "No register with a reset on $::env(SPARE_CLOCK_PORT)."
}
set reset_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $reset_roots] 0]
set reset_root [$block findNet $reset_name]
set ::spare_reset_taps {}
dict for {inst pair} $reset_of {
    lassign $pair root net
    if {$root ne $reset_root} continue
    lassign [$inst getLocation] x y
    lappend ::spare_reset_taps [list $x $y $net]
}
puts "spares: [llength $registers] registers, spare flops on [$clock_net getName] and the reset from $reset_name\
 ([dict get $reset_roots $reset_name] registers on [$clock_net getName])"

# Return the reset net of the register nearest a point, so that each spare flop
# hangs on a leaf of the reset tree.
proc spare_reset_net {x y} {
    set best ""
    set best_distance -1
    foreach tap $::spare_reset_taps {
        lassign $tap tx ty net
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Lay candidate sites on a grid over the rows. A site needs room for a cluster
# clear of every macro and placement blockage, soft ones included, because the
# placer keeps logic out of those.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set half_width [expr {round($cluster_area / (2.0 * $row_height) / 2)}]
set half_height [expr {3 * $row_height / 2}]
set obstacles {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set grow [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
    lappend obstacles [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_boxes [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]

proc spare_inside {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}
proc spare_clear {x y dx dy boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x + $dx > $x0 && $x - $dx < $x1 && $y + $dy > $y0 && $y - $dy < $y1} { return 0 }
    }
    return 1
}

set core [$block getCoreArea]
set sites {}
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
        if {$x - $half_width < [$core xMin] || $x + $half_width > [$core xMax]
            || $y - $half_height < [$core yMin] || $y + $half_height > [$core yMax]} continue
        if {![spare_inside [expr {$x - $half_width}] $y $row_boxes]
            || ![spare_inside [expr {$x + $half_width}] $y $row_boxes]} continue
        if {![spare_clear $x $y $half_width $half_height $obstacles]} continue
        lappend sites [list $x $y]
    }
}
puts "spares: [llength $sites] candidate sites at a pitch of $::env(SPARE_SITE_PITCH) um"

# List the registers within the planned reach of each site, through buckets of
# the reach's size
set points {}
set buckets {}
foreach inst $registers {
    lassign [$inst getLocation] x y
    lappend points [list $x $y]
    dict lappend buckets [list [expr {$x / $plan_reach}] [expr {$y / $plan_reach}]] [expr {[llength $points] - 1}]
}
set ::spare_near {}
foreach site $sites {
    lassign $site sx sy
    set bx [expr {$sx / $plan_reach}]
    set by [expr {$sy / $plan_reach}]
    set list {}
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
            if {![dict exists $buckets $key]} continue
            foreach point [dict get $buckets $key] {
                lassign [lindex $points $point] x y
                if {abs($x - $sx) + abs($y - $sy) <= $plan_reach} { lappend list $point }
            }
        }
    }
    lappend ::spare_near $list
}

# Choose the sites. Anchors come first, one cluster at the site nearest the
# registers' mean of each anchored unit. Then the site that reaches the most
# registers still unreached is taken until none is left, and the remaining
# clusters go where the fewest clusters share the most registers.
set ::spare_chosen {}
set ::spare_covers [lrepeat [llength $points] 0]
proc spare_take {site} {
    lappend ::spare_chosen $site
    foreach point [lindex $::spare_near $site] {
        lset ::spare_covers $point [expr {[lindex $::spare_covers $point] + 1}]
    }
}
# Anchor the first clusters
foreach unit [expr {[info exists ::env(SPARE_ANCHORS)] ? $::env(SPARE_ANCHORS) : ""}] {
    set sum_x 0.0
    set sum_y 0.0
    set members 0
    foreach inst $registers {
        if {![string match "${unit}\[./\]*" [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr members
    }
    if {!$members} {
        utl::error FLW 944 "Spare anchor $unit has no registers."
    }
    set mean_x [expr {$sum_x / $members}]
    set mean_y [expr {$sum_y / $members}]
    set best -1
    set best_distance 0
    set index 0
    foreach site $sites {
        lassign $site x y
        set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
        if {$index ni $::spare_chosen && ($best < 0 || $distance < $best_distance)} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    spare_take $best
    puts [format "spares: anchor %s, %d registers, cluster at %.1f %.1f um" $unit $members \
        [ord::dbu_to_microns [lindex $sites $best 0]] [ord::dbu_to_microns [lindex $sites $best 1]]]
}

# Cover every register
while 1 {
    set best -1
    set best_gain 0
    set index 0
    foreach list $::spare_near {
        set gain 0
        foreach point $list {
            if {![lindex $::spare_covers $point]} { incr gain }
        }
        if {$gain > $best_gain} {
            set best $index
            set best_gain $gain
        }
        incr index
    }
    if {$best < 0} break
    spare_take $best
}
set covered [llength [lsearch -all -exact $::spare_covers 0]]
set cover_count [llength $::spare_chosen]
puts "spares: $cover_count clusters reach every register within [expr {$::env(SPARE_REACH) - $::env(SPARE_MARGIN)}] um,\
 $covered registers out of reach of every site"
if {$covered} {
    utl::error FLW 945 "$covered registers lie beyond every candidate site."
}
if {$cover_count > $cluster_count} {
    utl::error FLW 946 "The registers need $cover_count clusters, more than SPARE_CLUSTERS ($cluster_count)."
}

# Share out the remaining clusters
while {[llength $::spare_chosen] < $cluster_count} {
    set best -1
    set best_share 0.0
    set index 0
    foreach list $::spare_near {
        if {$index in $::spare_chosen} {
            incr index
            continue
        }
        set share 0.0
        foreach point $list {
            set share [expr {$share + 1.0 / ([lindex $::spare_covers $point] + 1)}]
        }
        if {$share > $best_share} {
            set best $index
            set best_share $share
        }
        incr index
    }
    if {$best < 0} {
        utl::error FLW 947 "No free site for spare cluster [llength $::spare_chosen]."
    }
    spare_take $best
}

# Return the group of the exclusive region that holds a point, so that the
# legalizer keeps the cluster where it is put.
proc spare_group {x y} {
    foreach group [[ord::get_db_block] getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return $group
            }
        }
    }
    return ""
}

# Create, connect and place each cluster. Its cells stand in three rows, the flops
# in the middle one from the site on, and the detailed placement legalizes them.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set created {}
set number 0
foreach site_index $::spare_chosen {
    lassign [lindex $sites $site_index] site_x site_y
    set name [format "%s_c%02d" $prefix $number]
    set group [spare_group $site_x $site_y]

    # create the cells
    set cells {}
    dict for {master count} $mix {
        regsub {^[^_]+_} [$master getName] {} kind
        for {set copy 0} {$copy < $count} {incr copy} {
            lappend cells [odb::dbInst_create $block $master ${name}_${kind}_$copy]
        }
    }
    set tie_cells {}
    regsub {^[^_]+_} [$tie_master getName] {} tie_kind
    for {set copy 0} {$copy < $ties} {incr copy} {
        lappend tie_cells [odb::dbInst_create $block $tie_master ${name}_${tie_kind}_$copy]
    }

    # tie the inputs, at most SPARE_TIE_FANOUT to a tie cell
    set tie_nets {}
    foreach tie $tie_cells {
        set net [odb::dbNet_create $block [$tie getName]_net]
        [$tie findITerm $tie_pin] connect $net
        lappend tie_nets $net
    }
    set pin 0
    foreach inst $cells {
        foreach input [spare_tied_inputs [$inst getMaster]] {
            [$inst findITerm $input] connect [lindex $tie_nets [expr {$pin / $tie_fanout}]]
            incr pin
        }
        if {[$inst getMaster] eq $flop_master} {
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm RESET_B] connect [spare_reset_net $site_x $site_y]
        } else {
            $inst setDoNotTouch 1
        }
    }
    foreach tie $tie_cells { $tie setDoNotTouch 1 }
    foreach net $tie_nets { $net setDoNotTouch 1 }

    # place them in rows around the site, the flops from the site on
    set rows [list {} {} {}]
    set widths {0 0 0}
    foreach inst [concat $cells $tie_cells] {
        if {[$inst getMaster] eq $flop_master} {
            set row 1
        } else {
            set row [expr {[lindex $widths 0] <= [lindex $widths 2] ? 0 : 2}]
        }
        lset rows $row [concat [lindex $rows $row] [list $inst]]
        lset widths $row [expr {[lindex $widths $row] + [[$inst getMaster] getWidth]}]
    }
    set site_x [expr {[$core xMin] + ($site_x - [$core xMin]) / $site_width * $site_width}]
    set base_y [expr {[$core yMin] + (($site_y - [$core yMin]) / $row_height - 1) * $row_height}]
    set middle [expr {$site_x + [lindex $widths 1] / 2}]
    foreach row {0 1 2} {
        set x [expr {$row == 1 ? $site_x : $middle - [lindex $widths $row] / 2}]
        set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
        set y [expr {$base_y + $row * $row_height}]
        foreach inst [lindex $rows $row] {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            if {$group ne ""} { $group addInst $inst }
            incr x [[$inst getMaster] getWidth]
        }
    }
    lappend created {*}$cells {*}$tie_cells
    incr number
}
puts "spares: created [llength $created] cells in $number clusters"

# Summary
# The share counts against the level's other standard cells, macros, taps and
# fill left out.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_ANTENNACELL}
        || [regexp {decap|fill|tap} [$master getName]] || [string match "${prefix}_*" [$inst getName]]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set cell_um2 [expr {$cell_area / pow([$block getDbUnitsPerMicron], 2)}]
set kinds {}
foreach inst $created {
    dict incr kinds [[$inst getMaster] getName]
}
dict for {kind count} $kinds {
    puts [format "spares: %-22s %5d" $kind $count]
}
puts [format "spares: %.0f um2 of spares, %.2f%% of %.0f um2 of other standard cells" \
    [expr {$number * $cluster_um2}] [expr {100 * $number * $cluster_um2 / $cell_um2}] $cell_um2]

# farthest register from a spare flop, origin to origin
set flops [lmap inst $created {
    if {[$inst getMaster] eq $flop_master} { $inst getLocation } else continue
}]
set farthest 0
set farthest_name ""
foreach inst $registers {
    lassign [$inst getLocation] x y
    set nearest -1
    foreach flop $flops {
        lassign $flop fx fy
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$nearest < 0 || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_name [$inst getName]
    }
}
puts [format "spares: farthest register %s, %.1f um from a spare flop (limit %s um)" \
    $farthest_name [ord::dbu_to_microns $farthest] $::env(SPARE_REACH)]

# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(SPARE_PREFIX)
set cluster_count $::env(SPARE_CLUSTERS)
set plan_reach [ord::microns_to_dbu [expr {$::env(SPARE_REACH) - $::env(SPARE_MARGIN)}]]
set pitch [ord::microns_to_dbu $::env(SPARE_SITE_PITCH)]

# Read the cluster mix
# The flop's count is per clock domain: a cluster takes one for each domain
# that it serves.
set mix {}
set flop_master ""
foreach {name count} $::env(SPARE_MIX) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 940 "Spare cell $name is not in the libraries."
    }
    if {[$master findMTerm CLK] ne "NULL"} {
        set flop_master $master
        continue
    }
    dict set mix $master $count
}
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
set high_master [$db findMaster $::env(SPARE_TIE_HIGH)]
set gate_master [$db findMaster $::env(SPARE_GATE_CELL)]
if {$flop_master eq "" || $tie_master eq "NULL" || $high_master eq "NULL" || $gate_master eq "NULL"} {
    utl::error FLW 941 "SPARE_MIX needs a flip-flop, and SPARE_TIE_CELL, SPARE_TIE_HIGH and SPARE_GATE_CELL cells."
}
set tie_pin [lindex [lmap mterm [$tie_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} { $mterm getName } else continue
}] 0]
set tie_fanout $::env(SPARE_TIE_FANOUT)
set gate_fanout $::env(SPARE_GATE_FANOUT)

# Return the signal inputs of a master that a spare cell ties off. A flop keeps
# its clock and reset, and a spare gate its clock and enable.
proc spare_tied_inputs {master} {
    lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
        if {[$mterm getName] in {CLK RESET_B GATE}} continue
        $mterm getName
    }
}

# Size one cluster with one flop and no gate
set tied_pins [llength [spare_tied_inputs $flop_master]]
set cluster_area [expr {[$flop_master getWidth] * [$flop_master getHeight]}]
set cluster_cells 1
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

# Return the net that feeds a net through buffers and clock gates, and through
# inverters too if asked: a clock's root needs them, a reset's must not.
proc spare_source {net {inverters 0}} {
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
        set follow [expr {[$master findMTerm X] ne "NULL" || ($inverters && [$master findMTerm Y] ne "NULL")}]
        if {[llength $inputs] != 1 || !$follow} { return $net }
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

# Name a clock domain by its port, else by the cell that drives its root.
proc spare_domain_name {net} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
    }
    return [$net getName]
}

# Collect the registers with their clock domains, and count each domain's
# reset roots
set registers {}
set register_domains {}
set domain_roots {}
set reset_roots {}
set reset_of {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL"} continue
    if {[string match "${prefix}_*" [$inst getName]]} continue
    set clock_root [spare_source [[$inst findITerm CLK] getNet] 1]
    set domain [spare_domain_name $clock_root]
    lappend registers $inst
    lappend register_domains $domain
    dict set domain_roots $domain $clock_root
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
    set root [spare_source [$reset getNet]]
    if {[spare_constant $root]} continue
    dict incr reset_roots [list $domain [$root getName]]
    dict set reset_of $inst [list $domain [$root getName] [$reset getNet]]
}

# Take as each domain's reset the one that clears most of its registers
set domains [lsort [dict keys $domain_roots]]
set domain_resets {}
foreach domain $domains {
    set best ""
    set best_count 0
    dict for {key count} $reset_roots {
        if {[lindex $key 0] eq $domain && $count > $best_count} {
            set best [lindex $key 1]
            set best_count $count
        }
    }
    if {$best eq ""} {
        utl::error FLW 943 "No register with a reset in clock domain $domain."
    }
    dict set domain_resets $domain $best
    puts "spares: domain $domain, [llength [lsearch -all -exact $register_domains $domain]] registers,\
 reset from $best ($best_count registers)"
}
set ::spare_reset_taps {}
dict for {inst entry} $reset_of {
    lassign $entry domain root net
    if {$root ne [dict get $domain_resets $domain]} continue
    lassign [$inst getLocation] x y
    dict lappend ::spare_reset_taps $domain [list $x $y $net]
}
puts "spares: [llength $registers] registers in [llength $domains] clock domains"

# Return the reset net of the domain's register nearest a point, so that each
# spare flop hangs on a leaf of its domain's reset tree.
proc spare_reset_net {domain x y} {
    set best ""
    set best_distance -1
    foreach tap [dict get $::spare_reset_taps $domain] {
        lassign $tap tx ty net
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Find the net that each domain's spare gates hang on: the domain's root, or
# the output of the clock gate that SPARE_GATE_HOST names
set gate_hosts $domain_roots
if {[info exists ::env(SPARE_GATE_HOST)] && $::env(SPARE_GATE_HOST) ne ""} {
    set found 0
    foreach inst [$block getInsts] {
        if {![string match $::env(SPARE_GATE_HOST) [$inst getName]] || [$inst findITerm GCLK] eq "NULL"} continue
        set domain [spare_domain_name [spare_source [[$inst findITerm CLK] getNet] 1]]
        dict set gate_hosts $domain [[$inst findITerm GCLK] getNet]
        puts "spares: spare gates of $domain on [[[$inst findITerm GCLK] getNet] getName], behind [$inst getName]"
        incr found
    }
    if {!$found} {
        utl::error FLW 948 "SPARE_GATE_HOST $::env(SPARE_GATE_HOST) names no clock gate."
    }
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

# Give each cluster a spare flop for every domain among the registers within
# its reach. A domain with a reach of its own (SPARE_DOMAIN_REACH) instead gets
# the fewest flops that reach all its registers from the chosen clusters, and a
# cluster that no domain takes gets one flop of the domain that most of the
# registers within its reach belong to.
set domain_reach [dict create]
if {[info exists ::env(SPARE_DOMAIN_REACH)]} {
    foreach {domain distance} $::env(SPARE_DOMAIN_REACH) {
        dict set domain_reach $domain [ord::microns_to_dbu [expr {$distance - $::env(SPARE_MARGIN)}]]
    }
}
set cluster_domains {}
foreach site_index $::spare_chosen {
    set found {}
    foreach point [lindex $::spare_near $site_index] {
        set domain [lindex $register_domains $point]
        if {![dict exists $domain_reach $domain] && $domain ni $found} { lappend found $domain }
    }
    lappend cluster_domains $found
}
dict for {domain distance} $domain_reach {
    set uncovered [dict create]
    set point 0
    foreach register_domain $register_domains {
        if {$register_domain eq $domain} { dict set uncovered $point 1 }
        incr point
    }
    while {[dict size $uncovered]} {
        set best -1
        set best_reached {}
        set number 0
        foreach site_index $::spare_chosen {
            lassign [lindex $sites $site_index] sx sy
            set reached {}
            foreach point [dict keys $uncovered] {
                lassign [lindex $points $point] x y
                if {abs($x - $sx) + abs($y - $sy) <= $distance} { lappend reached $point }
            }
            if {[llength $reached] > [llength $best_reached]} {
                set best $number
                set best_reached $reached
            }
            incr number
        }
        if {$best < 0} {
            utl::error FLW 948 "[dict size $uncovered] registers of $domain lie beyond its reach of every spare cluster."
        }
        lset cluster_domains $best [concat [lindex $cluster_domains $best] [list $domain]]
        foreach point $best_reached {
            dict unset uncovered $point
        }
    }
}
set number 0
foreach site_index $::spare_chosen {
    if {![llength [lindex $cluster_domains $number]]} {
        set counts [dict create]
        foreach point [lindex $::spare_near $site_index] {
            dict incr counts [lindex $register_domains $point]
        }
        set choice [lindex $domains 0]
        set most 0
        dict for {domain count} $counts {
            if {$count > $most} {
                set choice $domain
                set most $count
            }
        }
        lset cluster_domains $number [list $choice]
    }
    incr number
}
set cluster_domains [lmap found $cluster_domains { lsort $found }]

# Group the spare flops of each domain behind spare clock gates, at most
# SPARE_GATE_FANOUT to a gate. Each group starts from the free cluster farthest
# from the domain's other free clusters and takes the ones nearest to it, and
# its gate stands in the member cluster nearest the group's mean.
set gate_groups {}
foreach domain $domains {
    set free {}
    set number 0
    foreach found $cluster_domains {
        if {$domain in $found} { lappend free $number }
        incr number
    }
    set count [expr {([llength $free] + $gate_fanout - 1) / $gate_fanout}]
    while {[llength $free]} {
        set size [expr {([llength $free] + $count - 1) / $count}]
        set sum_x 0.0
        set sum_y 0.0
        foreach number $free {
            lassign [lindex $sites [lindex $::spare_chosen $number]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set mean_x [expr {$sum_x / [llength $free]}]
        set mean_y [expr {$sum_y / [llength $free]}]
        set seed [lindex $free 0]
        set seed_distance -1
        foreach number $free {
            lassign [lindex $sites [lindex $::spare_chosen $number]] x y
            set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
            if {$distance > $seed_distance} {
                set seed $number
                set seed_distance $distance
            }
        }
        lassign [lindex $sites [lindex $::spare_chosen $seed]] seed_x seed_y
        set ranked [lmap number $free {
            lassign [lindex $sites [lindex $::spare_chosen $number]] x y
            list [expr {abs($x - $seed_x) + abs($y - $seed_y)}] $number
        }]
        set members [lmap entry [lrange [lsort -integer -index 0 $ranked] 0 [expr {$size - 1}]] { lindex $entry 1 }]
        set free [lmap number $free { expr {$number in $members ? [continue] : $number} }]
        incr count -1

        # host the gate in the member nearest the group's mean
        set sum_x 0.0
        set sum_y 0.0
        foreach number $members {
            lassign [lindex $sites [lindex $::spare_chosen $number]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set mean_x [expr {$sum_x / [llength $members]}]
        set mean_y [expr {$sum_y / [llength $members]}]
        set host ""
        set host_distance -1
        foreach number $members {
            lassign [lindex $sites [lindex $::spare_chosen $number]] x y
            set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
            if {$host_distance < 0 || $distance < $host_distance} {
                set host $number
                set host_distance $distance
            }
        }
        lappend gate_groups [list $domain $host $members]
    }
}

# Create the gated clock nets
set gate_nets {}
set flop_nets {}
set group_index 0
foreach group $gate_groups {
    lassign $group domain host members
    set net [odb::dbNet_create $block [format "%s_gclk_%02d" $prefix $group_index]]
    lappend gate_nets $net
    foreach number $members { dict set flop_nets [list $number $domain] $net }
    incr group_index
}

# Create, connect and place each cluster. Its cells stand in three rows, the
# flops and any spare gate in the middle one about the site, and the detailed
# placement legalizes them.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
regsub {^[^_]+_} [$flop_master getName] {} flop_kind
regsub {^[^_]+_} [$gate_master getName] {} gate_kind
regsub {^[^_]+_} [$tie_master getName] {} tie_kind
regsub {^[^_]+_} [$high_master getName] {} high_kind
set created {}
set number 0
foreach site_index $::spare_chosen found $cluster_domains {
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
    set flops {}
    foreach domain $found {
        set flop [odb::dbInst_create $block $flop_master ${name}_${flop_kind}_[llength $flops]]
        lappend flops [list $flop $domain]
        lappend cells $flop
    }
    set gates {}
    set group_index 0
    foreach entry $gate_groups {
        if {[lindex $entry 1] == $number} {
            set gate [odb::dbInst_create $block $gate_master ${name}_${gate_kind}_[llength $gates]]
            lappend gates [list $gate [lindex $entry 0] [lindex $gate_nets $group_index]]
            lappend cells $gate
        }
        incr group_index
    }
    set tied_pins 0
    foreach inst $cells { incr tied_pins [llength [spare_tied_inputs [$inst getMaster]]] }
    set tie_cells {}
    for {set copy 0} {$copy < ($tied_pins + $tie_fanout - 1) / $tie_fanout} {incr copy} {
        lappend tie_cells [odb::dbInst_create $block $tie_master ${name}_${tie_kind}_$copy]
    }
    # A change that uses a flop of a gate ties the gate's enable high from here.
    if {[llength $gates]} {
        lappend tie_cells [odb::dbInst_create $block $high_master ${name}_${high_kind}_0]
    }

    # tie the inputs, at most SPARE_TIE_FANOUT to a tie cell
    set tie_nets {}
    foreach tie $tie_cells {
        if {[$tie getMaster] ne $tie_master} continue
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
        if {[$inst getMaster] ne $flop_master && [$inst getMaster] ne $gate_master} {
            $inst setDoNotTouch 1
        }
    }
    foreach entry $flops {
        lassign $entry flop domain
        [$flop findITerm CLK] connect [dict get $flop_nets [list $number $domain]]
        [$flop findITerm RESET_B] connect [spare_reset_net $domain $site_x $site_y]
    }
    # Drive each gate's enable from its own flop of the cluster. That flop is
    # cleared by the reset and then holds 0, so the gate stays shut. Tied to a
    # tie cell, the enable would be a constant that stops the clock in timing,
    # and the spare flops would count as unclocked registers.
    foreach entry $gates {
        lassign $entry gate domain net
        [$gate findITerm CLK] connect [dict get $gate_hosts $domain]
        [$gate findITerm GCLK] connect $net
        set enable [odb::dbNet_create $block [$gate getName]_enable]
        [$gate findITerm GATE] connect $enable
        foreach flop_entry $flops {
            if {[lindex $flop_entry 1] eq $domain} { [[lindex $flop_entry 0] findITerm Q] connect $enable }
        }
    }
    foreach tie $tie_cells { $tie setDoNotTouch 1 }
    foreach net $tie_nets { $net setDoNotTouch 1 }

    # Place them in rows around the site, the flops and gates in the middle
    # row. With SPARE_FLOPS_ALONE the flops stand alone there, so that each
    # flop's origin stays within a flop's width of the site that the reach was
    # planned from, where a cluster holds the flops of several domains.
    set rows [list {} {} {}]
    set widths {0 0 0}
    set alone [expr {[info exists ::env(SPARE_FLOPS_ALONE)] && $::env(SPARE_FLOPS_ALONE)}]
    foreach inst [concat $cells $tie_cells] {
        if {[$inst getMaster] eq $flop_master || (!$alone && [$inst getMaster] eq $gate_master)} {
            set row 1
        } else {
            set row [expr {[lindex $widths 0] <= [lindex $widths 2] ? 0 : 2}]
        }
        lset rows $row [concat [lindex $rows $row] [list $inst]]
        lset widths $row [expr {[lindex $widths $row] + [[$inst getMaster] getWidth]}]
    }
    set base_y [expr {[$core yMin] + (($site_y - [$core yMin]) / $row_height - 1) * $row_height}]
    foreach row {0 1 2} {
        set x [expr {$site_x - [lindex $widths $row] / 2}]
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
set spare_area 0.0
set kinds {}
foreach inst $created {
    set master [$inst getMaster]
    dict incr kinds [$master getName]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
}
dict for {kind count} $kinds {
    puts [format "spares: %-22s %5d" $kind $count]
}
set dbu2 [expr {pow([$block getDbUnitsPerMicron], 2)}]
puts [format "spares: %.0f um2 of spares, %.2f%% of %.0f um2 of other standard cells" \
    [expr {$spare_area / $dbu2}] [expr {100 * $spare_area / $cell_area}] [expr {$cell_area / $dbu2}]]

# farthest register from a spare flop of its own domain, origin to origin
foreach domain $domains {
    set flops [lmap inst $created {
        if {[$inst getMaster] ne $flop_master} continue
        if {[spare_domain_name [spare_source [[$inst findITerm CLK] getNet] 1]] ne $domain} continue
        $inst getLocation
    }]
    set gates [llength [lmap entry $gate_groups { expr {[lindex $entry 0] eq $domain ? 1 : [continue]} }]]
    set farthest 0
    set farthest_name ""
    foreach inst $registers register_domain $register_domains {
        if {$register_domain ne $domain} continue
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
    puts [format "spares: %s, %d spare flops behind %d spare gates, farthest register %s %.1f um from one (limit %s um)" \
        $domain [llength $flops] $gates $farthest_name [ord::dbu_to_microns $farthest] $::env(SPARE_REACH)]
}

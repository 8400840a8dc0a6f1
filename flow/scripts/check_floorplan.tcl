# Placed slice floorplan and scan check

# Load the placed slice unless a block is already open. A DEF needs the kit's LEFs.
if {[ord::get_db_block] eq "NULL"} {
    set design $::env(PLACED_DESIGN)
    if {[file extension $design] eq ".odb"} {
        read_db $design
    } else {
        set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR)
                            : "/opt/orfs/flow/platforms/ihp-sg13g2"}]
        read_lef $platform/lef/sg13g2_tech.lef
        read_lef $platform/lef/sg13g2_stdcell.lef
        foreach lef [glob $platform/lef/RM_IHPSG13_*.lef] { read_lef $lef }
        read_def $design
    }
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the slice settings from the environment, else from the settings file. Only
# plain assignments are read, which is all that the checked settings use.
set settings {}
if {[info exists ::env(DESIGN_CONFIG)]} {
    set text [string map [list \\\n " "] [read [open $::env(DESIGN_CONFIG)]]]
    foreach line [split $text \n] {
        if {[regexp {^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
}
proc setting {name} {
    if {[info exists ::env($name)]} { return $::env($name) }
    if {[dict exists $::settings $name]} { return [dict get $::settings $name] }
    return ""
}

set failures {}
proc check {item pass figure} {
    puts [format "floorplan: %-4s %-26s %s" [expr {$pass ? "pass" : "FAIL"}] $item $figure]
    if {!$pass} { lappend ::failures $item }
}
proc um {dbu} { ord::dbu_to_microns $dbu }

set core [$block getCoreArea]
set die [$block getDieArea]
set halo [ord::microns_to_dbu 10]

# Utilization
# The placed figure must not exceed 52%, because the clock tree and the repairs after it
# still add cells. Below 52% / 1.25 = 41.6% the routed slice would reach 52% only if they
# added 25%, well beyond the 17.5% of the outline derivation, so the outline is too large.
set target 52.0
set floor [expr {$target / 1.25}]
set cell_area 0.0
set sram_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } elseif {![$master isFiller] && [$master getType] ni {CORE_WELLTAP ENDCAP CORE_ANTENNACELL}
              && ![regexp {decap|fill|tap} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * $cell_area / ($core_area - $sram_area)}]
set layout_utilization [expr {100 * ($cell_area + $sram_area) / $core_area}]
check utilization [expr {$utilization <= $target && $utilization >= $floor}] \
    [format "%.1f%% of the free core (%.1f%% to %.1f%%), %d cells %.0f um2, core %.0f um2, SRAMs %.0f um2; layout's figure %.1f%%" \
        $utilization $floor $target $cells $cell_area $core_area $sram_area $layout_utilization]

# SRAMs and their banks
# Each bank is found by its wrapper in the instance names, as the flow's SLICE_BANKS gives.
set sram_master [setting SLICE_SRAM]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { lappend srams $inst }
}
set bank_of {}
foreach pair [setting SLICE_BANKS] {
    lassign [split $pair :] bank wrapper
    set found [get_cells -hierarchical -quiet -filter "ref_name == $sram_master" "${wrapper}*"]
    if {[llength $found] == 1} {
        dict set bank_of [get_full_name [lindex $found 0]] $bank
    }
}
set named [lmap inst $srams { string map {\\ {}} [$inst getName] }]
set banks_found [expr {[llength $srams] == 4 && [dict size $bank_of] == 4
                       && [lsort [dict keys $bank_of]] eq [lsort $named]}]
check "SRAM banks" $banks_found \
    "[llength $srams] x $sram_master, banks [lsort [dict values $bank_of]]"
if {!$banks_found} {
    set srams {}
}

# SRAMs inside the core
set outside {}
foreach inst $srams {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
}
check "SRAMs in core" [expr {[llength $srams] == 4 && ![llength $outside]}] \
    "[expr {[llength $srams] - [llength $outside]}] of 4 inside"

# one column along the west edge, north to south
set column [lsort -decreasing -command {apply {{a b} {
    expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
}}} $srams]
set lefts [lsort -unique [lmap inst $column { expr {[[$inst getBBox] xMin]} }]]
set west_gap [expr {[llength $lefts] == 1 ? [lindex $lefts 0] - [$core xMin] : -1}]
check "SRAM column" [expr {[llength $column] == 4 && $west_gap >= 0 && $west_gap < $halo}] \
    [format "x %s um, %.2f um from the core's west edge" \
        [join [lmap x $lefts { um $x }] ,] [um $west_gap]]

# Find the pin edge of the SRAM from its LEF, and that of each placed SRAM from its
# signal pins, so that any orientation is read correctly.
proc pin_edge {outline pins} {
    lassign $outline left bottom right top
    set edges {south 0 north 0 west 0 east 0}
    foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        if {$y0 <= $bottom} { dict incr edges south }
        if {$y1 >= $top} { dict incr edges north }
        if {$x0 <= $left} { dict incr edges west }
        if {$x1 >= $right} { dict incr edges east }
    }
    set edge [lindex [lsort -stride 2 -index 1 -integer -decreasing $edges] 0]
    if {![llength $pins] || [dict get $edges $edge] != [llength $pins]} { return mixed }
    return $edge
}
proc corners {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set master [[ord::get_db] findMaster $sram_master]
set pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} { lappend pins [corners [$mterm getBBox]] }
}
set lef_edge [pin_edge [list 0 0 [$master getWidth] [$master getHeight]] $pins]
set faces {}
foreach inst $column {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { lappend pins [corners [$iterm getBBox]] }
    }
    lappend faces [list [dict get $bank_of [string map {\\ {}} [$inst getName]]] \
        [$inst getOrient] [pin_edge [corners [$inst getBBox]] $pins]]
}
set facing [expr {[llength $column] == 4}]
set channels {}
foreach {upper lower} {0 1 2 3} {
    if {!$facing} break
    set facing [expr {[lindex $faces $upper 2] eq "south" && [lindex $faces $lower 2] eq "north"}]
    set upper_box [[lindex $column $upper] getBBox]
    set lower_box [[lindex $column $lower] getBBox]
    lappend channels [um [expr {[$upper_box yMin] - [$lower_box yMax]}]]
}
check "SRAM orientation" $facing \
    "LEF pins on the $lef_edge edge; north to south [join [lmap face $faces { join $face " " }] ", "]"
set channel_ok [expr {[llength $channels] == 2}]
foreach channel $channels {
    if {$channel < 90 || $channel > 110} { set channel_ok 0 }
}
check "SRAM channels" $channel_ok "[join $channels " um, "] um between the pin edges of each pair"

# accumulator banks above the working banks
set order [lmap face $faces { string index [lindex $face 0] 0 }]
check "bank order" [expr {$order eq "A A W W"}] "north to south [lmap face $faces { lindex $face 0 }]"

# halos or placement blockages of 10 um, and no cell inside them
set kept 0
foreach inst $column {
    set box [$inst getBBox]
    set keep [$inst getHalo]
    if {$keep ne "NULL" && [$keep xMin] >= $halo && [$keep yMin] >= $halo
        && [$keep xMax] >= $halo && [$keep yMax] >= $halo} {
        incr kept
        continue
    }
    # a blockage need only cover the part of the halo inside the core
    set reach_west [expr {max([$box xMin] - $halo, [$core xMin])}]
    set reach_south [expr {max([$box yMin] - $halo, [$core yMin])}]
    set reach_east [expr {min([$box xMax] + $halo, [$core xMax])}]
    set reach_north [expr {min([$box yMax] + $halo, [$core yMax])}]
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= $reach_west && [$area yMin] <= $reach_south
            && [$area xMax] >= $reach_east && [$area yMax] >= $reach_north} {
            incr kept
            break
        }
    }
}
check "SRAM keep-outs" [expr {[llength $column] == 4 && $kept == 4}] \
    "$kept of 4 SRAMs have a halo or placement blockage of 10 um"
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    foreach sram $column {
        set box [$sram getBBox]
        if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo
            && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
            lappend intruders [$inst getName]
        }
    }
}
check "SRAM clearance" [expr {[llength $column] == 4 && ![llength $intruders]}] \
    "[llength $intruders] cells within 10 um of an SRAM [lrange $intruders 0 4]"

# Pins
# Signal pins go on the south edge east of the SRAM column, supply pins on TopMetal1.
set pin_layer [setting IO_PLACER_V]
set column_east [expr {[llength $column] ? [[[lindex $column 0] getBBox] xMax] + $halo : [$die xMax]}]
set signal_pins 0
set misplaced {}
set supply_layers {}
set pin_west [$die xMax]
set pin_east [$die xMin]
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    if {!$supply} { incr signal_pins }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                dict incr supply_layers $layer
                continue
            }
            set pin_west [expr {min($pin_west, [$box xMin])}]
            set pin_east [expr {max($pin_east, [$box xMax])}]
            if {[$box yMin] != [$die yMin] || [$box xMin] < $column_east || $layer ne $pin_layer} {
                lappend misplaced "[$bterm getName] ($layer, [um [$box xMin]] [um [$box yMin]])"
            }
        }
    }
}
check "signal pins" [expr {$signal_pins > 0 && ![llength $misplaced]}] \
    [format "%d pins, %d off the south edge east of %.2f um on %s, span %.2f to %.2f um %s" \
        $signal_pins [llength $misplaced] [um $column_east] $pin_layer [um $pin_west] [um $pin_east] \
        [lrange $misplaced 0 2]]
check "supply pins" [expr {[dict keys $supply_layers] eq "TopMetal1"}] \
    "shapes by layer: $supply_layers"

# Pins against the plan
source [file join [file dirname [info script]] pin_plan.tcl]
set plan [setting PIN_PLAN]
lassign [pin_plan_faults $plan] planned plan_faults
check "pin plan" [expr {$planned > 0 && $planned == $signal_pins && ![llength $plan_faults]}] \
    "$planned of $signal_pins pins planned in [file tail $plan], [llength $plan_faults] not as planned [lrange $plan_faults 0 1]"

# Outline against the tracks
# Each routing layer's tracks across its preferred direction must divide the outline and
# map onto themselves when the slice is mirrored.
set width [$die dx]
set height [$die dy]
set misfits {}
set pitches {}
foreach grid [$block getTrackGrids] {
    set layer [$grid getTechLayer]
    if {[$layer getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] origin count step
        set span $width
    } else {
        lassign [$grid getGridPatternY 0] origin count step
        set span $height
    }
    lappend pitches "[$layer getName] [um $step]"
    if {$span % $step || (2 * $origin - $span) % $step} {
        lappend misfits "[$layer getName] pitch [um $step] offset [um $origin]"
    }
}
check outline [expr {[llength $pitches] && ![llength $misfits]}] \
    "[um $width] x [um $height] um; pitches [join $pitches ", "] [join $misfits ", "]"

# Routing layers
# Nothing may route or have a pin above the flow's top routing layer.
set top_name [setting MAX_ROUTING_LAYER]
set top_layer [$tech findLayer $top_name]
set top_level [expr {$top_layer eq "NULL" ? 0 : [$top_layer getRoutingLevel]}]
set above {}
proc above {layer} {
    if {$layer eq "NULL"} { return 0 }
    expr {[$layer getRoutingLevel] > $::top_level}
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[above $layer]} { dict incr above "[$net getName] [$layer getName]" }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
            if {[above [$decoder getLayer]]} { dict incr above "[$net getName] [[$decoder getLayer] getName]" }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[above [$box getTechLayer]]} { dict incr above "[$bterm getName] pin" }
        }
    }
}
check "routing layers" [expr {$top_name eq "TopMetal1" && $top_level > 0 && ![dict size $above]}] \
    "MAX_ROUTING_LAYER $top_name, [dict size $above] shapes above it [lrange [dict keys $above] 0 2]"

# Scan
# Follow each chain from scan_in[i] through buffers to the next SCD pin or to scan_out[i].
proc sequential {master} {
    set clocked 0
    set output 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] in {CLK GATE GATE_N}} { set clocked 1 }
        if {[$mterm getName] in {Q Q_N}} { set output 1 }
    }
    expr {$clocked && $output}
}

# Return the pins and ports that a net reaches through single-input cells.
proc reach {net} {
    set pins {}
    set ports {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set inputs {}
            set outputs {}
            foreach other [$inst getITerms] {
                if {[$other getSigType] ne "SIGNAL"} continue
                if {[$other isInputSignal]} { lappend inputs $other }
                if {[$other isOutputSignal]} { lappend outputs $other }
            }
            if {[llength $inputs] == 1 && [llength $outputs] == 1} {
                lappend nets [[lindex $outputs 0] getNet]
            } else {
                lappend pins $iterm
            }
        }
    }
    list $pins $ports
}

# Spare flops stay off the chains (specification, Spare cells).
set chain_count [setting SCAN_CHAINS]
set spare_prefix [setting SPARE_PREFIX]
set scan_flops {}
set flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![sequential $master]} continue
    if {$spare_prefix ne "" && [string match "${spare_prefix}_*" [$inst getName]]} {
        incr spare_flops
        continue
    }
    incr flops
    if {[$master findMTerm SCD] ne "NULL"} { dict set scan_flops $inst 0 }
}

# synchronizer first stages: named as such and driving the D pin of another flop
set sync_pattern [setting SCAN_SYNC_PATTERN]
set sync_first {}
dict for {inst unused} $scan_flops {
    if {![string match $sync_pattern [$inst getName]]} continue
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [sequential [[$iterm getInst] getMaster]]} {
            dict set sync_first $inst 1
        }
    }
}

set lengths {}
set breaks {}
set sync_tails {}
set ports_in [lmap bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} { set bterm } else continue
}]
for {set chain 0} {$chain < max(4, [llength $ports_in])} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        lappend breaks "scan_in\[$chain\] missing"
        continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    while 1 {
        lassign [reach $net] pins ports
        set next [lmap iterm $pins {
            if {[[$iterm getMTerm] getName] eq "SCD"} { $iterm getInst } else continue
        }]
        if {[llength $next] == 0 && $ports eq [list "scan_out\[$chain\]"]} break
        if {[llength $next] != 1 || [llength $ports] > 1
            || [dict get $scan_flops [lindex $next 0]]} {
            lappend breaks "chain $chain after [expr {$last eq "" ? "scan_in" : [$last getName]}]: [llength $next] flops, ports $ports"
            set length -1
            break
        }
        set last [lindex $next 0]
        dict set scan_flops $last 1
        incr length
        set net [[$last findITerm Q] getNet]
    }
    lappend lengths $length
    if {$last ne "" && [dict exists $sync_first $last]} {
        lappend sync_tails "chain $chain ends on [$last getName]"
    }
}
set stitched [llength [lmap {inst on} $scan_flops { if {$on} { set on } else continue }]]
set balanced [expr {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}]
check "scan chains" [expr {$chain_count == 4 && [llength $lengths] == 4 && ![llength $breaks] && $balanced}] \
    "SCAN_CHAINS $chain_count, [llength $ports_in] scan_in ports, lengths [join $lengths /] [lrange $breaks 0 1]"
check "scan coverage" [expr {$flops > 0 && $stitched == $flops}] \
    "$stitched of $flops flops on a chain ([dict size $scan_flops] scan flops), $spare_flops spare flops off the chains"
check "scan tails" [expr {[llength $lengths] == 4 && ![llength $sync_tails]}] \
    "[dict size $sync_first] synchronizer first stages ($sync_pattern), none at a chain end [join $sync_tails ", "]"

# scan_en to every scan flop's SCE, and to the clock gates' test enables
set scan_en [$block findBTerm scan_en]
set enabled {}
if {$scan_en ne "NULL"} {
    foreach iterm [lindex [reach [$scan_en getNet]] 0] {
        if {[[$iterm getMTerm] getName] eq "SCE"} { dict set enabled [$iterm getInst] 1 }
    }
}
set missing 0
set gates 0
set gates_missing 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCE] eq "NULL"} continue
    if {$spare_prefix ne "" && [string match "${spare_prefix}_*" [$inst getName]]} continue
    if {[dict exists $scan_flops $inst]} {
        if {![dict exists $enabled $inst]} { incr missing }
    } else {
        incr gates
        if {![dict exists $enabled $inst]} { incr gates_missing }
    }
}
check "scan enable" [expr {[dict size $scan_flops] > 0 && !$missing && !$gates_missing}] \
    "SCE off scan_en on $missing of [dict size $scan_flops] scan flops and $gates_missing of $gates clock gates"

# Result
if {[llength $failures]} {
    puts "floorplan: [llength $failures] checks fail: [join $failures ", "]"
    exit 1
}
puts "floorplan: every check passes"

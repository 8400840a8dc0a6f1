# Placed spare cell check

# Load the placed database unless a block is already open
if {[ord::get_db_block] eq "NULL"} {
    read_db $::env(PLACED_DESIGN)
}
set block [ord::get_db_block]
set db [ord::get_db]

# Read the settings from the environment, else from the level's settings file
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
    utl::error FLW 950 "Setting $name is missing."
}

set failures {}
proc check {item pass figure} {
    puts [format "spares: %-4s %-16s %s" [expr {$pass ? "pass" : "FAIL"}] $item $figure]
    if {!$pass} { lappend ::failures $item }
}
proc um {dbu} { ord::dbu_to_microns $dbu }

set prefix [setting SPARE_PREFIX]
set planned [setting SPARE_CLUSTERS]
set reach [ord::microns_to_dbu [setting SPARE_REACH]]
set tie_fanout [setting SPARE_TIE_FANOUT]
set tie_name [setting SPARE_TIE_CELL]
set mix {}
foreach {name count} [setting SPARE_MIX] { dict set mix $name $count }
dict for {name count} $mix {
    set master [$db findMaster $name]
    if {$master ne "NULL" && [$master findMTerm CLK] ne "NULL"} { set flop_name $name }
}
if {![info exists flop_name]} {
    utl::error FLW 951 "SPARE_MIX names no flip-flop."
}

# Return the inputs that a spare cell ties off, as spares.tcl does
proc tied_inputs {master} {
    lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
        if {[$mterm getName] in {CLK RESET_B}} continue
        $mterm getName
    }
}
set tied_pins 0
dict for {name count} $mix {
    incr tied_pins [expr {$count * [llength [tied_inputs [$db findMaster $name]]]}]
}
dict set mix $tie_name [expr {($tied_pins + $tie_fanout - 1) / $tie_fanout}]

# Return the net that feeds a net through buffers and clock gates, as spares.tcl does
proc source_net {net} {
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

# Return whether a tie cell drives a net
proc constant {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach mterm [[[$iterm getInst] getMaster] getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { return 0 }
        }
        return 1
    }
    return 0
}

# Sort the cells into spares, registers and the rest
set clusters {}
set strays {}
set registers {}
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[string match "${prefix}_*" $name]} {
        if {[regexp "^${prefix}_c(\\d+)_" $name -> number]} {
            dict lappend clusters [scan $number %d] $inst
        } else {
            lappend strays $name
        }
        set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        continue
    }
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_ANTENNACELL}
        || [regexp {decap|fill|tap} [$master getName]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"} { lappend registers $inst }
}

# Count and mix
set complete 0
set wrong {}
dict for {number cells} $clusters {
    set kinds {}
    foreach inst $cells { dict incr kinds [[$inst getMaster] getName] }
    set same [expr {[dict size $kinds] == [dict size $mix]}]
    dict for {name count} $mix {
        if {![dict exists $kinds $name] || [dict get $kinds $name] != $count} { set same 0 }
    }
    if {$same} { incr complete } else { lappend wrong [format c%02d $number] }
}
check clusters [expr {$complete == $planned && [dict size $clusters] == $planned && ![llength $strays]}] \
    "$complete complete clusters of SPARE_CLUSTERS $planned, [dict size $clusters] found, [llength $strays] stray cells [lrange $strays 0 2]"
check mix [expr {[dict size $clusters] && ![llength $wrong]}] \
    "[llength $wrong] clusters off the mix [lrange $wrong 0 4]; each [join [lmap {name count} $mix { list $count [regsub {^[^_]+_} $name {}] }] {, }]"

# Ties, open outputs and dont_touch
set untied {}
set driven {}
set touch {}
set clocks 0
set resets {}
set reset_roots {}
dict for {number cells} $clusters {
    set own_ties {}
    foreach inst $cells {
        if {[[$inst getMaster] getName] eq $tie_name} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { dict set own_ties [$iterm getNet] 1 }
            }
        }
    }
    foreach inst $cells {
        set master [$inst getMaster]
        set flop [expr {[$master getName] eq $flop_name}]
        if {$flop == [$inst isDoNotTouch]} { lappend touch [$inst getName] }
        if {[$master getName] eq $tie_name} continue
        foreach input [tied_inputs $master] {
            set net [[$inst findITerm $input] getNet]
            if {$net eq "NULL" || ![dict exists $own_ties $net]} { lappend untied [$inst getName]/$input }
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend driven [$inst getName]
            }
        }
        if {$flop} {
            set clock_net [[$inst findITerm CLK] getNet]
            if {$clock_net ne "NULL" && [llength [[source_net $clock_net] getBTerms]]
                && [[lindex [[source_net $clock_net] getBTerms] 0] getName] eq [setting SPARE_CLOCK_PORT]} {
                incr clocks
            }
            set reset_net [[$inst findITerm RESET_B] getNet]
            dict set resets $inst [expr {$reset_net eq "NULL" ? "" : [[source_net $reset_net] getName]}]
        }
    }
}
check ties [expr {[dict size $clusters] && ![llength $untied] && ![llength $driven]}] \
    "[llength $untied] inputs off their cluster's tie cells [lrange $untied 0 2], [llength $driven] outputs connected [lrange $driven 0 2]"
check "dont_touch" [expr {[dict size $clusters] && ![llength $touch]}] \
    "gates and ties dont_touch, flops free: [llength $touch] otherwise [lrange $touch 0 2]"

# Spare flops on the core clock and the reset of the registers there
foreach inst $registers {
    set clock_net [[$inst findITerm CLK] getNet]
    set reset [$inst findITerm RESET_B]
    if {$clock_net eq "NULL" || $reset eq "NULL" || [$reset getNet] eq "NULL"} continue
    set clock_root [source_net $clock_net]
    if {![llength [$clock_root getBTerms]] || [[lindex [$clock_root getBTerms] 0] getName] ne [setting SPARE_CLOCK_PORT]} continue
    set root [source_net [$reset getNet]]
    if {[constant $root]} continue
    dict incr reset_roots [$root getName]
}
set reset_name [expr {[dict size $reset_roots] ? [lindex [lsort -stride 2 -index 1 -integer -decreasing $reset_roots] 0] : "none"}]
set flop_count [dict size $resets]
set off_reset [llength [lmap {inst root} $resets { if {$root ne $reset_name} { set inst } else continue }]]
check "flop nets" [expr {$flop_count > 0 && $clocks == $flop_count && !$off_reset}] \
    "$clocks of $flop_count spare flops on [setting SPARE_CLOCK_PORT], $off_reset off the reset from $reset_name"

# Reach: Manhattan distance from each register's origin to the nearest spare flop's origin
set flops [lmap {inst root} $resets { $inst getLocation }]
set farthest -1
set farthest_name ""
set beyond 0
foreach inst $registers {
    lassign [$inst getLocation] x y
    set nearest -1
    foreach flop $flops {
        lassign $flop fx fy
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$nearest < 0 || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest < 0 || $nearest > $reach} { incr beyond }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_name [$inst getName]
    }
}
check reach [expr {[llength $registers] && [llength $flops] && !$beyond}] \
    [format "%d registers, %d beyond %s um of a spare flop; farthest %s at %.1f um" \
        [llength $registers] $beyond [setting SPARE_REACH] $farthest_name [um $farthest]]

# Area against the level's other standard cells
set share [expr {$cell_area > 0 ? 100 * $spare_area / $cell_area : 0}]
check area [expr {$share >= 1.0 && $share <= 3.0}] \
    [format "%.0f um2 of spares, %.2f%% of %.0f um2 of other standard cells (1%% to 3%%)" $spare_area $share $cell_area]

# Result
if {[llength $failures]} {
    puts "spares: [llength $failures] checks fail: [join $failures ", "]"
    exit 1
}
puts "spares: every check passes"

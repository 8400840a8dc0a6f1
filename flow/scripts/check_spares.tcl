# Spare cell check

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
set high_name [setting SPARE_TIE_HIGH]
set gate_fanout [setting SPARE_GATE_FANOUT]
set gate_host [expr {[info exists ::env(SPARE_GATE_HOST)] || [dict exists $settings SPARE_GATE_HOST] ? [setting SPARE_GATE_HOST] : ""}]
set mix {}
foreach {name count} [setting SPARE_MIX] {
    set master [$db findMaster $name]
    if {$master ne "NULL" && [$master findMTerm CLK] ne "NULL"} {
        set flop_name $name
    } else {
        dict set mix $name $count
    }
}
if {![info exists flop_name]} {
    utl::error FLW 951 "SPARE_MIX names no flip-flop."
}

# Return the inputs that a spare cell ties off, as spares.tcl does
proc tied_inputs {master} {
    lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
        if {[$mterm getName] in {CLK RESET_B GATE}} continue
        $mterm getName
    }
}

# Return the net that feeds a net through buffers and clock gates, and through
# inverters too if asked, as spares.tcl does. With gates unset, the walk stops
# at a clock gate's output.
proc source_net {net {inverters 0} {gates 1}} {
    for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return $net }
        set master [$driver getMaster]
        if {[$master findMTerm GCLK] ne "NULL"} {
            if {!$gates} { return $net }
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

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Name a clock domain by its port, else by the cell that drives its root
proc domain_of {net} {
    set root [source_net $net 1]
    if {[llength [$root getBTerms]]} { return [[lindex [$root getBTerms] 0] getName] }
    set driver [driver_of $root]
    return [expr {$driver eq "" ? [$root getName] : [$driver getName]}]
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

# Count and mix: the gates, one or more flops, a tie-high cell where a gate
# stands, and enough tie-low cells for the tied inputs
set complete 0
set wrong {}
set gate_count 0
dict for {number cells} $clusters {
    set kinds {}
    set tied 0
    set gates 0
    foreach inst $cells {
        set master [$inst getMaster]
        if {[$master findMTerm GCLK] ne "NULL"} { incr gates }
        if {[$master getName] ni [list $tie_name $high_name]} { incr tied [llength [tied_inputs $master]] }
        dict incr kinds [$master getName]
    }
    incr gate_count $gates
    set want [dict merge $mix [dict create $tie_name [expr {($tied + $tie_fanout - 1) / $tie_fanout}]]]
    if {$gates} { dict set want $high_name 1 }
    set same [expr {[dict exists $kinds $flop_name] && [dict get $kinds $flop_name] >= 1}]
    dict for {name count} $kinds {
        if {$name eq $flop_name || [[$db findMaster $name] findMTerm GCLK] ne "NULL"} continue
        if {![dict exists $want $name] || [dict get $want $name] != $count} { set same 0 }
    }
    dict for {name count} $want {
        if {![dict exists $kinds $name]} { set same 0 }
    }
    if {$same} { incr complete } else { lappend wrong [format c%02d $number] }
}
check clusters [expr {$complete == $planned && [dict size $clusters] == $planned && ![llength $strays]}] \
    "$complete complete clusters of SPARE_CLUSTERS $planned, [dict size $clusters] found, [llength $strays] stray cells [lrange $strays 0 2]"
check mix [expr {[dict size $clusters] && ![llength $wrong]}] \
    "[llength $wrong] clusters off the mix [lrange $wrong 0 4]; each [join [lmap {name count} $mix { list $count [regsub {^[^_]+_} $name {}] }] {, }], a flop for each domain, $gate_count gates"

# Return the spare gate whose enable a flop's output drives, through buffers
proc enabled_gate {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "GATE" && [string match "${::prefix}_*" [$inst getName]]} { return $inst }
            if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} { lappend queue [[$inst findITerm X] getNet] }
        }
    }
    return ""
}

# Ties, open outputs and dont_touch. A flop's output may only drive the
# enable of a spare gate.
set untied {}
set driven {}
set touch {}
set flops {}
set spare_gates {}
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
        set gate [expr {[$master findMTerm GCLK] ne "NULL"}]
        if {($flop || $gate) == [$inst isDoNotTouch]} { lappend touch [$inst getName] }
        if {$flop} { lappend flops $inst }
        if {$gate} { lappend spare_gates $inst }
        if {[$master getName] eq $tie_name} continue
        if {[$master getName] ne $high_name} {
            foreach input [tied_inputs $master] {
                set net [[$inst findITerm $input] getNet]
                if {$net eq "NULL" || ![dict exists $own_ties $net]} { lappend untied [$inst getName]/$input }
            }
        }
        foreach iterm [$inst getITerms] {
            if {$gate || [$iterm getSigType] ne "SIGNAL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            if {$flop && [enabled_gate [$iterm getNet]] ne ""} continue
            lappend driven [$inst getName]
        }
    }
}
check ties [expr {[dict size $clusters] && ![llength $untied] && ![llength $driven]}] \
    "[llength $untied] inputs off their cluster's tie cells [lrange $untied 0 2], [llength $driven] outputs connected [lrange $driven 0 2]"
check "dont_touch" [expr {[dict size $clusters] && ![llength $touch]}] \
    "gates and ties dont_touch, flops and clock gates free: [llength $touch] otherwise [lrange $touch 0 2]"

# Registers by clock domain, and each domain's reset: the one that clears most
# of its registers
set register_domains {}
set domain_resets {}
foreach inst $registers {
    set domain [domain_of [[$inst findITerm CLK] getNet]]
    lappend register_domains $domain
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
    set root [source_net [$reset getNet]]
    if {[constant $root]} continue
    dict incr reset_roots [list $domain [$root getName]]
}
set domains [lsort -unique $register_domains]
foreach domain $domains {
    set best none
    set best_count 0
    dict for {key count} $reset_roots {
        if {[lindex $key 0] eq $domain && $count > $best_count} {
            set best [lindex $key 1]
            set best_count $count
        }
    }
    dict set domain_resets $domain $best
}

# Spare flops behind spare gates, on their domain's reset
set off_gate {}
set off_reset {}
set off_domain {}
set behind {}
set flop_domains {}
foreach inst $flops {
    set clock [[$inst findITerm CLK] getNet]
    set gate [expr {$clock eq "NULL" ? "" : [driver_of [source_net $clock 1 0]]}]
    if {$gate eq "" || $gate ni $spare_gates} {
        lappend off_gate [$inst getName]
        lappend flop_domains ""
        continue
    }
    dict incr behind $gate
    set domain [domain_of $clock]
    lappend flop_domains $domain
    if {$domain ni $domains} { lappend off_domain [$inst getName] }
    set reset [$inst findITerm RESET_B]
    set root [expr {[$reset getNet] eq "NULL" ? "" : [[source_net [$reset getNet]] getName]}]
    if {$domain ni $domains || $root ne [dict get $domain_resets $domain]} { lappend off_reset [$inst getName] }
}
check "flop nets" [expr {[llength $flops] && ![llength $off_gate] && ![llength $off_domain] && ![llength $off_reset]}] \
    "[llength $flops] spare flops, [llength $off_gate] not behind a spare gate [lrange $off_gate 0 2],\
 [llength $off_domain] off every register domain, [llength $off_reset] off their domain's reset [lrange $off_reset 0 2]"

# Spare gates: SPARE_GATE_FANOUT flops at most and nothing else behind each, on
# the host gate's output where SPARE_GATE_HOST names one, else ahead of every
# other clock gate
set crowded {}
set misplaced {}
set open_gates {}
foreach gate $spare_gates {
    set loads 0
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend queue [$output getNet] }
                }
            } elseif {$inst in $flops} {
                incr loads
            } else {
                incr loads 1000
            }
        }
    }
    if {$loads < 1 || $loads > $gate_fanout} { lappend crowded "[$gate getName] $loads" }
    set enable [[$gate findITerm GATE] getNet]
    set keeper [expr {$enable eq "NULL" ? "" : [driver_of [source_net $enable]]}]
    if {$keeper eq "" || $keeper ni $flops || [driver_of [source_net [[$keeper findITerm CLK] getNet] 1 0]] ne $gate} {
        lappend open_gates [$gate getName]
    }
    set clock [[$gate findITerm CLK] getNet]
    set upper [expr {$clock eq "NULL" ? "" : [driver_of [source_net $clock 1 0]]}]
    set hosted [expr {$upper ne "" && [$upper findITerm GCLK] ne "NULL"}]
    if {$gate_host ne "" ? !($hosted && [string match $gate_host [$upper getName]]) : $hosted} {
        lappend misplaced [$gate getName]
    }
}
check gates [expr {[llength $spare_gates] && ![llength $crowded] && ![llength $misplaced] && ![llength $open_gates]}] \
    "[llength $spare_gates] spare gates for [llength $flops] spare flops, [llength $crowded] with none or over $gate_fanout\
 or other loads [lrange $crowded 0 1], [llength $misplaced] off [expr {$gate_host ne "" ? $gate_host : "their domain's root"}] [lrange $misplaced 0 2],\
 [llength $open_gates] with an enable not from one of their own flops [lrange $open_gates 0 2]"

# Reach in each domain: Manhattan distance from each register's origin to the
# nearest origin of a spare flop of its own domain, within the domain's own
# reach where SPARE_DOMAIN_REACH gives one and within SPARE_REACH otherwise
set domain_reach [dict create]
if {[info exists ::env(SPARE_DOMAIN_REACH)] || [dict exists $settings SPARE_DOMAIN_REACH]} {
    foreach {domain distance} [setting SPARE_DOMAIN_REACH] {
        dict set domain_reach $domain [ord::microns_to_dbu $distance]
    }
}
set beyond 0
set figures {}
foreach domain [concat $domains [list any]] {
    set limit [expr {[dict exists $domain_reach $domain] ? [dict get $domain_reach $domain] : $reach}]
    set locations {}
    foreach inst $flops flop_domain $flop_domains {
        if {$flop_domain eq $domain || $domain eq "any"} { lappend locations [$inst getLocation] }
    }
    set farthest -1
    set farthest_name ""
    set members 0
    foreach inst $registers register_domain $register_domains {
        if {$register_domain ne $domain && $domain ne "any"} continue
        incr members
        lassign [$inst getLocation] x y
        set nearest -1
        foreach location $locations {
            lassign $location fx fy
            set distance [expr {abs($x - $fx) + abs($y - $fy)}]
            if {$nearest < 0 || $distance < $nearest} { set nearest $distance }
        }
        if {$nearest < 0 || $nearest > $limit} { incr beyond }
        if {$nearest < 0} { set nearest 1e9 }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_name [$inst getName]
        }
    }
    lappend figures [format "%s %d registers, %d spare flops, farthest %s at %.1f um (limit %.0f)" $domain $members \
        [llength $locations] $farthest_name [um $farthest] [um $limit]]
}
check reach [expr {[llength $registers] && [llength $flops] && !$beyond}] \
    "[llength $registers] registers, $beyond over the reach of a spare flop of their domain or of any; [join $figures {; }]"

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

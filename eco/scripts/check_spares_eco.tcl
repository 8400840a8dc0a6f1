# Spare use check of a metal-only change

set failures {}
proc check {item pass figure} {
    puts [format "spares_eco: %-4s %-14s %s" [expr {$pass ? "pass" : "FAIL"}] $item $figure]
    if {!$pass} { lappend ::failures $item }
}
proc finish {} {
    if {[llength $::failures]} {
        puts "spares_eco: [llength $::failures] checks fail: [join $::failures {, }]"
        exit 1
    }
    puts "spares_eco: every check passes"
}
proc um {dbu} { format %.2f [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}] }
proc some {items {count 3}} {
    if {![llength $items]} { return "" }
    return " ([join [lrange $items 0 [expr {$count - 1}]] {, }][expr {[llength $items] > $count ? ", ..." : ""}])"
}

# Read the settings from the environment, else from the level's settings file
set settings {}
if {[info exists ::env(DESIGN_CONFIG)]} {
    if {[catch {open $::env(DESIGN_CONFIG)} channel]} {
        check settings 0 "cannot read DESIGN_CONFIG $::env(DESIGN_CONFIG)"
        finish
    }
    set text [string map [list \\\n " "] [read $channel]]
    close $channel
    foreach line [split $text \n] {
        if {[regexp {^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
}
proc setting {name} {
    if {[info exists ::env($name)]} { return $::env($name) }
    if {[dict exists $::settings $name]} { return [dict get $::settings $name] }
    check settings 0 "$name is set neither in the environment nor in DESIGN_CONFIG"
    finish
}
set prefix [setting SPARE_PREFIX]
set tie_fanout [setting SPARE_TIE_FANOUT]
set tie_cells [list [setting SPARE_TIE_CELL] [setting SPARE_TIE_HIGH]]

# Check that both databases are there
set missing {}
foreach variable {BASE_DB ECO_DB} {
    if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
        lappend missing "$variable [expr {[info exists ::env($variable)] ? $::env($variable) : {unset}}]"
    }
}
if {[llength $missing]} {
    check databases 0 "missing: [join $missing {, }]"
    finish
}

# Return the net that feeds a net through buffers and clock gates, and through
# inverters too if asked. With gates unset, the walk stops at a clock gate's output.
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

# Name what drives a net: a cell's pin, an input port or nothing
proc net_source {net} {
    if {$net eq "NULL"} { return "-" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} { return "port [$bterm getName]" }
    }
    return "-"
}

# Return the signal inputs of a cell
proc inputs_of {inst} {
    lmap iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        set iterm
    }
}

proc is_spare {name} { string match "${::prefix}_*" $name }

# Take what the comparison needs from one database: every cell's master and
# place, and each spare's nets, their drivers and a flop's clock and reset
proc snapshot {path} {
    if {[catch {read_db $path} message]} {
        check databases 0 "cannot read $path: $message"
        finish
    }
    set block [ord::get_db_block]
    set cells {}
    set spares {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set cells $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![is_spare $name]} continue
        set pins {}
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            dict set pins [$mterm getName] [list [expr {$net eq "NULL" ? "-" : [$net getName]}] [net_source $net]]
        }
        set clock ""
        set clock_iterm [$inst findITerm CLK]
        if {[$inst findITerm GCLK] eq "NULL" && $clock_iterm ne "NULL" && [$clock_iterm getNet] ne "NULL"} {
            set clock_net [$clock_iterm getNet]
            set gate [driver_of [source_net $clock_net 1 0]]
            set reset [$inst findITerm RESET_B]
            set reset_root [expr {$reset eq "NULL" || [$reset getNet] eq "NULL" ? "-" : [[source_net [$reset getNet]] getName]}]
            set clock [list [expr {$gate eq "" ? "-" : [$gate getName]}] [domain_of $clock_net] $reset_root]
        }
        dict set spares $name [dict create pins $pins clock $clock]
    }
    return [dict create cells $cells spares $spares]
}

# Read the base, then the change in its place
set start [clock milliseconds]
puts "spares_eco: reading base $::env(BASE_DB)"
set base [snapshot $::env(BASE_DB)]
ord::clear
puts "spares_eco: reading change $::env(ECO_DB)"
set eco [snapshot $::env(ECO_DB)]
set block [ord::get_db_block]
check databases 1 "base [dict size [dict get $base cells]] cells, change [dict size [dict get $eco cells]] cells,\
 read in [expr {([clock milliseconds] - $start) / 1000.0}] s"

# Compare the cell lists, masters, places and orientations
set removed {}
set added {}
set resized {}
set moved {}
set base_cells [dict get $base cells]
set eco_cells [dict get $eco cells]
dict for {name cell} $base_cells {
    if {![dict exists $eco_cells $name]} {
        lappend removed $name
        continue
    }
    lassign $cell master x y orient
    lassign [dict get $eco_cells $name] eco_master eco_x eco_y eco_orient
    if {$master ne $eco_master} { lappend resized "$name $master>$eco_master" }
    if {$x != $eco_x || $y != $eco_y || $orient ne $eco_orient} {
        lappend moved "$name ([um $x] [um $y] $orient)>([um $eco_x] [um $eco_y] $eco_orient)"
    }
}
dict for {name cell} $eco_cells {
    if {![dict exists $base_cells $name]} { lappend added $name }
}
check cells [expr {![llength $removed] && ![llength $added] && ![llength $resized] && ![llength $moved]}] \
    "[dict size $eco_cells] cells; [llength $added] added[some $added 3], [llength $removed] removed[some $removed 3],\
 [llength $resized] with another master[some $resized 2], [llength $moved] moved or turned[some $moved 2]"

# Sort the spares into used ones, whose nets differ from the base, and the rest
# A spare whose only change is an output left open, such as the flop that held
# a spare gate's enable, is free again.
set used {}
set freed {}
set unchanged {}
set base_spares [dict get $base spares]
set eco_spares [dict get $eco spares]
dict for {name spare} $eco_spares {
    if {![dict exists $base_spares $name]} continue
    set base_nets [dict map {pin value} [dict get $base_spares $name pins] { lindex $value 0 }]
    set eco_nets [dict map {pin value} [dict get $spare pins] { lindex $value 0 }]
    if {$base_nets eq $eco_nets} {
        lappend unchanged $name
        continue
    }
    set opened 1
    dict for {pin net} $eco_nets {
        if {$net ne [dict get $base_nets $pin] && !($pin in {Q Y X GCLK L_HI L_LO} && $net eq "-")} { set opened 0 }
    }
    if {$opened} { lappend freed $name } else { lappend used $name }
}
puts "spares_eco: [dict size $eco_spares] spare cells, [llength $used] used, [llength $freed] free again with an output opened[some $freed 3]"

# Report each used spare. The distance is the Manhattan distance from its origin
# to the mean origin of the other cells on the nets that the change gave it.
foreach name $used {
    set inst [$block findInst $name]
    regexp "^${prefix}_c(\\d+)_" $name -> cluster
    lassign [$inst getLocation] x y
    set nets {}
    set partners {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$mterm getName]
        set net [$iterm getNet]
        lappend nets "$pin=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
        if {$net eq "NULL" || [lindex [dict get $base_spares $name pins $pin] 0] eq [$net getName]} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {![is_spare [$other_inst getName]]} { dict set partners [$other_inst getName] [$other_inst getLocation] }
        }
    }
    if {[dict size $partners]} {
        set sum_x 0
        set sum_y 0
        dict for {other location} $partners {
            incr sum_x [lindex $location 0]
            incr sum_y [lindex $location 1]
        }
        set count [dict size $partners]
        set distance [expr {abs($x - $sum_x / double($count)) + abs($y - $sum_y / double($count))}]
        set reach "[um $distance] um from the mean origin of the $count cells on its new nets"
    } else {
        set reach "no other cell on its new nets"
    }
    puts "spares_eco: used $name cluster c$cluster [[$inst getMaster] getName] at ([um $x] [um $y]) [join $nets { }], $reach"
}

# Check the inputs of the used spares
set open_inputs {}
foreach name $used {
    foreach iterm [inputs_of [$block findInst $name]] {
        if {[net_source [$iterm getNet]] eq "-"} { lappend open_inputs $name/[[$iterm getMTerm] getName] }
    }
}
check "used inputs" [expr {![llength $open_inputs]}] \
    "[llength $used] used spares, [llength $open_inputs] inputs without a net or a driver[some $open_inputs 4]"

# Check every input of every cell
set floating {}
set input_count 0
foreach inst [$block getInsts] {
    foreach iterm [inputs_of $inst] {
        incr input_count
        if {[net_source [$iterm getNet]] eq "-"} { lappend floating [$inst getName]/[[$iterm getMTerm] getName] }
    }
}
check floating [expr {$input_count && ![llength $floating]}] \
    "$input_count inputs, [llength $floating] without a net or a driver[some $floating 4]"

# Check the fanout of every tie cell
set crowded {}
set tie_count 0
set most 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $tie_cells} continue
    incr tie_count
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set loads [llength [lmap other [[$iterm getNet] getITerms] { if {[$other isInputSignal]} { set other } else continue }]]
        set most [expr {max($most, $loads)}]
        if {$loads > $tie_fanout} { lappend crowded "[$inst getName] $loads" }
    }
}
check "tie fanout" [expr {$tie_count && ![llength $crowded]}] \
    "$tie_count tie cells, most inputs on one $most, [llength $crowded] over SPARE_TIE_FANOUT $tie_fanout[some $crowded 3]"

# Check that every unused spare keeps its nets and their drivers
set changed {}
foreach name $unchanged {
    if {[dict get $base_spares $name pins] ne [dict get $eco_spares $name pins]} { lappend changed $name }
}
set lost [lmap name [dict keys $base_spares] { if {![dict exists $eco_spares $name]} { set name } else continue }]
check "unused spares" [expr {[llength $unchanged] && ![llength $changed] && ![llength $lost]}] \
    "[llength $unchanged] unused spares, [llength $changed] on a net with another driver[some $changed 3],\
 [llength $lost] missing[some $lost 3]"

# Check that a used spare flop keeps its spare gate, clock domain and reset
set flop_count 0
set astray {}
foreach name $used {
    set base_clock [dict get $base_spares $name clock]
    if {$base_clock eq ""} continue
    incr flop_count
    set eco_clock [dict get $eco_spares $name clock]
    lassign $eco_clock gate domain reset
    lassign $base_clock base_gate base_domain base_reset
    # A register that clears synchronously, as the register file's do, has
    # its asynchronous clear on a tie-high cell instead of the domain's reset.
    set reset_net [$block findNet $reset]
    set tied_high [expr {$reset_net ne "NULL" && [driver_of $reset_net] ne "" && [[[driver_of $reset_net] getMaster] getName] eq "sg13g2_tiehi"}]
    if {$gate ne $base_gate || $domain ne $base_domain || ($reset ne $base_reset && !$tied_high) \
        || $gate eq "-" || ![is_spare $gate] || [[$block findInst $gate] findITerm GCLK] eq "NULL"} {
        lappend astray "$name gate, domain, reset [join $base_clock /]>[join $eco_clock /]"
    } else {
        puts "spares_eco: flop $name on gate $gate, domain $domain, [expr {$tied_high ? "clear synchronous, RESET_B on the tie-high net $reset" : "reset $reset"}]"
    }
}
check "flop clocks" [expr {![llength $astray]}] \
    "[llength $used] used spares, $flop_count flops, [llength $astray] off their base spare gate, domain or reset[some $astray 2]"

finish

# ECO 2 patch from spares

set work $::env(ECO_WORK)
file mkdir $work
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set prefix $::env(SPARE_PREFIX)
set held_layers [split $::env(ECO_HELD_LAYERS)]
puts "patch: read $::env(ECO_START_DB)"

proc um {dbu} { ord::dbu_to_microns $dbu }

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { utl::error ECO 201 "Net $name is missing." }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { utl::error ECO 202 "Cell $name is missing." }
    return $inst
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

proc origin {inst} {
    return [$inst getLocation]
}

# Note every net's pins, to find the nets that the change touches.
set pins_before [dict create]
set pin_boxes [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        dict set pin_boxes "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Free spares by kind: every input on a tie net of the spare's own cluster and
# every output open
proc tie_net {net} {
    if {$net eq "NULL"} { return 0 }
    set driver [driver_of $net]
    if {$driver eq ""} { return 0 }
    return [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]
}

set free [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "^${prefix}_c\\d+_(.*)_\\d+$" $name -> kind]} continue
    if {[string match tie* $kind] || [string match slgcp* $kind] || [string match sdfrbpq* $kind]} continue
    set open 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { set open 0 }
        } elseif {![tie_net $net]} {
            set open 0
        }
    }
    if {$open} { dict lappend free [[$inst getMaster] getName] $inst }
}
dict for {master cells} $free { puts "patch: [llength $cells] free $master" }

# Take the free spare of a kind nearest the mean of the pins that it joins,
# given as cells whose origins count, and mark it used.
set used {}
set skipped [expr {[info exists ::env(ECO_SKIP_SPARES)] ? $::env(ECO_SKIP_SPARES) : {}}]
proc take_spare {master anchors} {
    set sum_x 0
    set sum_y 0
    foreach anchor $anchors {
        lassign [origin $anchor] x y
        incr sum_x $x
        incr sum_y $y
    }
    set mean_x [expr {$sum_x / [llength $anchors]}]
    set mean_y [expr {$sum_y / [llength $anchors]}]
    set best ""
    foreach inst [dict get $::free $master] {
        if {[$inst getName] in $::skipped} {
            puts "patch: [$inst getName] left out, as the change's plan says"
            continue
        }
        lassign [origin $inst] x y
        set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { utl::error ECO 203 "No free $master is left." }
    dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $best]
    lappend ::used [list [$best getName] $master [um $best_distance] [um $mean_x] [um $mean_y]]
    puts [format "patch: take %-28s %s, %.1f um from the mean of its pins at (%.1f, %.1f)" \
        [$best getName] $master [um $best_distance] [um $mean_x] [um $mean_y]]
    return $best
}

# The cell on a net nearest a given cell, the spares that the change has not
# taken left out; a new branch of that net starts there.
proc net_anchor {net target} {
    lassign [origin $target] x y
    set taken [lmap row $::used { lindex $row 0 }]
    set best ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match "${::prefix}_*" [$inst getName]] && [$inst getName] ni $taken} continue
        lassign [origin $inst] pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

proc net_cells {nets target} {
    return [lmap net $nets { net_anchor $net $target }]
}

# Move one pin onto a net; the tie net or net that it leaves is routed again.
# Spares, tie cells and tie nets are dont_touch, so free each for its edit.
proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

# Of several nets that carry one signal, take the one with a pin nearest a
# cell and loads that leave room under the fanout limit.
proc pin_distance {net inst} {
    lassign [origin $inst] x y
    set best ""
    foreach iterm [$net getITerms] {
        lassign [origin [$iterm getInst]] pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$best eq "" || $distance < $best} { set best $distance }
    }
    return $best
}

# Of several nets that carry one signal, take one without wire on a held layer
# if there is one, so that it can be routed again, and of those the one with
# a pin nearest a cell; its loads must leave room under the fanout limit.
proc held_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            foreach box [$via getBoxes] {
                if {[[$box getTechLayer] getName] in $::held_layers} { return 1 }
            }
        } elseif {[[$shape getTechLayer] getName] in $::held_layers} {
            return 1
        }
    }
    return 0
}

proc nearest_copy {names inst} {
    set best ""
    foreach name $names {
        set net [find_net $name]
        if {[load_count $net] >= 8} continue
        set distance [pin_distance $net $inst]
        set held [held_wire $net]
        puts [format "patch:   %s %.1f um from %s, %d loads%s" $name [um $distance] [$inst getName] [load_count $net] \
            [expr {$held ? ", wire on held layers" : ""}]]
        if {$best eq "" || $held < $best_held || ($held == $best_held && $distance < $best_distance)} {
            set best $net
            set best_distance $distance
            set best_held $held
        }
    }
    if {$best eq ""} { utl::error ECO 204 "No copy of [lindex $names 0] has room for a load." }
    puts [format "patch: take %s, %.1f um from %s" [$best getName] [um $best_distance] [$inst getName]]
    return $best
}

# Signals of the release 1.4 netlist that the change reads. The names come
# from its synthesis and repair; each was matched to its function by
# simulating the netlist, and the equivalence check proves the result.
set count_bits [lmap bit {0 1 2 3} { find_inst "u_axi_regs/angles_taken\\\[$bit\\\]\$_SDFFE_PP0P_" }]
set bit3_names {u_axi_regs/angles_taken[3] u_axi_regs/net10554}
# low three bits not all ones
set low_not_ones [find_net u_axi_regs/_02162_]
# count step taken: clear_n, no frame event, an angle event
set step [find_net u_axi_regs/_02158_]
set step_n [find_net u_axi_regs/_02149_]
# count held: clear_n, no frame event, no angle event
set hold [find_net u_axi_regs/_02151_]
# read word 2 (STATUS) and word 5 (ID) on the read address, and a read accepted
set status_word_names {net4463 u_axi_regs/_00218_}
set id_word_names {net6328 u_axi_regs/_00256_}
set read_fire_names {net8299 net6317 net8692 net8693 u_axi_regs/_00006_ u_axi_regs/net11315}
set read_fire_n_names {net9872 net6313 net8321 net9074 net6318 net8690 net8320 u_axi_regs/_00005_}
set status_bit [find_inst "u_axi_regs/axi_rdata\\\[28\\\]\$_DFFE_PP_"]
set id_bit [find_inst "u_axi_regs/axi_rdata\\\[0\\\]\$_DFFE_PP_"]

# Take the spare flip-flop of clk_axi_int nearest the count's bits. The
# register file's domain has one spare gate, and its flops are its sinks.
set gate [find_inst $::env(ECO_SPARE_GATE)]
set gate_flops {}
proc gate_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {$output eq "NULL"} { set output [$inst findITerm Y] }
        if {$output ne "NULL" && [[$inst getMaster] findMTerm CLK] eq "NULL"} {
            lappend sinks {*}[gate_sinks [$output getNet]]
        } else {
            lappend sinks $inst
        }
    }
    return $sinks
}
foreach inst [gate_sinks [[$gate findITerm GCLK] getNet]] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} { dict lappend free sg13g2_sdfrbpq_1 $inst }
}
puts "patch: [llength [dict get $free sg13g2_sdfrbpq_1]] spare flops behind [$gate getName]"
set flop [take_spare sg13g2_sdfrbpq_1 $count_bits]

# Cut the old enable flop from the gate; with the gate open only on the new
# register's enable, the other flops behind it stay stopped.
set enable_old [[$gate findITerm GATE] getNet]
set enable_flop [[driver_of $enable_old] getInst]
foreach cell [list $gate $enable_flop] { $cell setDoNotTouch 0 }
$enable_old setDoNotTouch 0
[$gate findITerm GATE] disconnect
puts "patch: [$enable_flop getName] held the gate's enable"
[$enable_flop findITerm Q] disconnect
odb::dbNet_destroy $enable_old

# bit 4: Q
set bit4 [new_net {u_axi_regs/angles_taken[4]}]
join_pin $flop Q $bit4

# Clear it as the register file clears, through D: the asynchronous clear goes
# to the tie-high net nearest the flop with room for a load. A spare tie-high
# cell drives nothing in release 1.4, so the netlist holds it as a cell with no
# connection, and one that gained a load would count as an added cell.
proc nearest_tie_high {target} {
    lassign [origin $target] target_x target_y
    set best ""
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_tiehi"} continue
        set net [[$inst findITerm L_HI] getNet]
        if {$net eq "NULL" || [load_count $net] >= 8} continue
        lassign [origin $inst] x y
        set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
            set best_cell $inst
        }
    }
    puts [format "patch: take the one of %s, %.1f um from %s" [$best_cell getName] [um $best_distance] [$target getName]]
    return $best
}
join_pin $flop RESET_B [nearest_tie_high $flop]

# all four low bits ones: inverter and NAND
set low_ones [new_net u_axi_regs/eco2_low_ones]
set inverter [take_spare sg13g2_inv_1 [concat [net_cells [list $low_not_ones] $flop] $flop]]
join_pin $inverter A $low_not_ones
join_pin $inverter Y $low_ones
set not_full [new_net u_axi_regs/eco2_low_not_full]
set bit3 [nearest_copy $bit3_names $inverter]
set nand [take_spare sg13g2_nand2_1 [concat [net_cells [list $bit3] $flop] $inverter]]
join_pin $nand A $low_ones
join_pin $nand B $bit3
join_pin $nand Y $not_full

# gate enable: clear, frame event, or a step from 15
set enable [new_net u_axi_regs/eco2_count_enable]
set aoi [take_spare sg13g2_a22oi_1 [concat [net_cells [list $step $hold] $flop] $nand $gate]]
join_pin $aoi A1 $step
join_pin $aoi A2 $not_full
join_pin $aoi B1 $hold
join_pin $aoi B2 $hold
join_pin $aoi Y $enable
join_pin $gate GATE $enable

# next value: one on a step from 15 with bit 4 low, else zero
set next [new_net u_axi_regs/eco2_count_next]
set nor [take_spare sg13g2_nor2_1 [concat [net_cells [list $step_n] $flop] $flop]]
join_pin $nor A $step_n
join_pin $nor B $bit4
join_pin $nor Y $next
join_pin $flop D $next

# STATUS[28]: bit 4 when STATUS is read
set status_old [[$status_bit findITerm D] getNet]
set status_word [nearest_copy $status_word_names $status_bit]
set status_fire [nearest_copy $read_fire_names $status_bit]
set status_select_n [new_net u_axi_regs/eco2_status_select_n]
set status_nand [take_spare sg13g2_nand2_1 [concat [net_cells [list $status_word $status_fire] $status_bit] $status_bit]]
join_pin $status_nand A $status_word
join_pin $status_nand B $status_fire
join_pin $status_nand Y $status_select_n
set status_data [new_net u_axi_regs/eco2_status_28]
set status_mux [take_spare sg13g2_mux2_1 [list $status_bit $status_nand [net_anchor $status_old $status_bit] [net_anchor $bit4 $status_bit]]]
join_pin $status_mux A0 $bit4
join_pin $status_mux A1 $status_old
join_pin $status_mux S $status_select_n
join_pin $status_mux X $status_data
join_pin $status_bit D $status_data

# ID[0]: one when ID is read
set id_old [[$id_bit findITerm D] getNet]
set id_word [nearest_copy $id_word_names $id_bit]
# Take the read strobe inverted through a spare inverter where a copy of its
# complement lies nearer the register than every copy of it.
set id_fire [nearest_copy $read_fire_names $id_bit]
set id_fire_n [nearest_copy $read_fire_n_names $id_bit]
if {[pin_distance $id_fire_n $id_bit] < [pin_distance $id_fire $id_bit]} {
    set id_fire [new_net u_axi_regs/eco2_id_read_fire]
    set id_inverter [take_spare sg13g2_inv_1 [concat [net_cells [list $id_fire_n] $id_bit] $id_bit]]
    join_pin $id_inverter A $id_fire_n
    join_pin $id_inverter Y $id_fire
    set id_fire_cell $id_inverter
} else {
    set id_fire_cell [net_anchor $id_fire $id_bit]
}
set id_select_n [new_net u_axi_regs/eco2_id_select_n]
set id_nand [take_spare sg13g2_nand2_1 [list [net_anchor $id_word $id_bit] $id_fire_cell $id_bit]]
join_pin $id_nand A $id_word
join_pin $id_nand B $id_fire
join_pin $id_nand Y $id_select_n
set id_data [new_net u_axi_regs/eco2_id_0]
set id_mux [take_spare sg13g2_mux2_1 [list $id_bit $id_nand [net_anchor $id_old $id_bit]]]
set id_high [nearest_tie_high $id_mux]
join_pin $id_mux A0 $id_high
join_pin $id_mux A1 $id_old
join_pin $id_mux S $id_select_n
join_pin $id_mux X $id_data
join_pin $id_bit D $id_data

# Scan: link the flop between the two flops of its domain's chain whose link
# it lengthens least, and give it and the gate the nearest scan enable.
proc domain_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 60} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return [$net getName] }
        set cell [$driver getInst]
        set master [$cell getMaster]
        if {[$master findMTerm GCLK] ne "NULL"} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return [$cell getName]
        }
    }
    return ""
}
set domain [domain_root $flop]
puts "patch: domain of [$flop getName] is $domain"
lassign [origin $flop] flop_x flop_y
set best ""
foreach first [$block getInsts] {
    if {![string match sg13g2_sdf* [[$first getMaster] getName]]} continue
    if {[string match "${prefix}_*" [$first getName]]} continue
    set net [[$first findITerm Q] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ne "SCD"} continue
        set second [$iterm getInst]
        lassign [origin $first] x1 y1
        lassign [origin $second] x2 y2
        set added [expr {abs($x1 - $flop_x) + abs($y1 - $flop_y) + abs($x2 - $flop_x) + abs($y2 - $flop_y) - abs($x1 - $x2) - abs($y1 - $y2)}]
        if {$best ne "" && $added >= $best_added} continue
        if {[domain_root $first] ne $domain || [domain_root $second] ne $domain} continue
        set best [list $first $second]
        set best_added $added
    }
}
if {$best eq ""} { utl::error ECO 205 "No scan link of $domain was found." }
lassign $best first second
puts [format "patch: link [$flop getName] between %s and %s, %.1f um more wire" [$first getName] [$second getName] [um $best_added]]
join_pin $flop SCD [[$first findITerm Q] getNet]
join_pin $second SCD $bit4

# Nets of the scan enable's tree of buffers, inverters and delay cells that
# carry it in its own polarity
set scan_nets {}
set queue [list [[$block findBTerm scan_en] getNet] 0]
while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    if {!$inverted} { lappend scan_nets $net }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            lappend queue [[$inst findITerm X] getNet] $inverted
        } elseif {[regexp {^sg13g2_inv} $master]} {
            lappend queue [[$inst findITerm Y] getNet] [expr {!$inverted}]
        }
    }
}
puts "patch: scan enable tree of [llength $scan_nets] nets in its own polarity"

proc scan_enable_near {inst} {
    lassign [origin $inst] x y
    set best ""
    foreach candidate $::scan_nets {
        if {[load_count $candidate] >= 8} continue
        set driver [driver_of $candidate]
        if {$driver eq ""} continue
        lassign [origin [$driver getInst]] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq ""} { utl::error ECO 206 "No scan enable net has room near [$inst getName]." }
    return $best
}
set flop_enable [scan_enable_near $flop]
puts "patch: [$flop getName] SCE on [$flop_enable getName]"
join_pin $flop SCE $flop_enable
set gate_enable [scan_enable_near $gate]
puts "patch: [$gate getName] SCE on [$gate_enable getName]"
join_pin $gate SCE $gate_enable

# Nets whose pins changed: the new nets, the nets that gained or lost a pin,
# and the tie nets that the used spares left
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
    lappend touched $net
}
puts "patch: [llength $touched] nets touched"

# A touched net that has wire or vias on a held layer keeps its wire, and
# the router adds the new branches to it; every other touched net is routed
# again on Metal2 to Metal4.
set kept 0
set file [open $work/nets.tsv w]
puts $file "net\tpins_before\tpins_after\tlayers\troute"
set pin_file [open $work/pins.tsv w]
set held_file [open $work/held.tsv w]
foreach net $touched {
    set layers {}
    set held_boxes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set bounds [$via getBBox]
                set x [expr {[$shape xMin] - [$bounds xMin]}]
                set y [expr {[$shape yMin] - [$bounds yMin]}]
                set boxes {}
                set on_held 0
                foreach box [$via getBoxes] {
                    set layer [[$box getTechLayer] getName]
                    lappend layers $layer
                    if {$layer in $held_layers} { set on_held 1 }
                    lappend boxes [list $layer [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
                }
                if {$on_held} { lappend held_boxes {*}$boxes }
            } else {
                set layer [[$shape getTechLayer] getName]
                lappend layers $layer
                if {$layer in $held_layers} {
                    lappend held_boxes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
    }
    set layers [lsort -unique $layers]
    set held [lmap layer $layers { expr {$layer in $held_layers ? $layer : [continue]} }]
    set name [$net getName]
    set before [expr {[dict exists $pins_before $name] ? [dict get $pins_before $name] : {}}]
    set pins [net_pins $net]
    if {[llength $held]} {
        set route kept
        incr kept
        foreach box $held_boxes { puts $held_file "$name\t[join $box \t]" }
    } elseif {$wire ne "NULL"} {
        set route again
        odb::dbWire_destroy $wire
    } else {
        set route new
    }
    puts "patch: [format %-40s $name] [llength $before] to [llength $pins] pins, wire on [join $layers ,], $route"
    if {$route eq "kept"} {
        foreach pin $before {
            if {$pin ni $pins} { puts $pin_file "$name\tlost\t$pin\t[join [dict get $pin_boxes $pin] { }]" }
        }
        foreach pin $pins {
            if {$pin in $before} { puts $pin_file "$name\tpin\t$pin\t[join [dict get $pin_boxes $pin] { }]" }
        }
        foreach pin $pins {
            if {$pin ni $before} { puts $pin_file "$name\tnew\t$pin\t" }
        }
    }
    puts $file "$name\t[llength $before]\t[llength $pins]\t[join $layers ,]\t$route"
}
close $file
close $pin_file
close $held_file
puts "patch: $kept touched nets keep their wire on held layers"

# pins whose paths the change made, for the timing check
set file [open $work/paths.txt w]
foreach {inst pin} [list $flop D $flop SCD $second SCD $gate GATE $status_bit D $id_bit D] {
    puts $file "[$inst getName]/$pin"
}
close $file

# used spares
set file [open $work/spares.tsv w]
puts $file "spare\tcell\tdistance_um\tmean_x_um\tmean_y_um"
foreach row $used { puts $file [join $row \t] }
close $file

write_db $work/1_patch.odb
write_def $work/1_patch.def
puts "patch: wrote $work/1_patch.odb and $work/1_patch.def"

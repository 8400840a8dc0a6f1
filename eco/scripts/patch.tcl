# Netlist patch of a functional ECO on a routed top

source $::env(ECO_CONES)
set out $::env(ECO_LISTS)
set prefix [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco"}]
set block [ord::get_db_block]
set db [ord::get_db]
puts "patch: start [llength [$block getInsts]] cells, cones of [llength $eco_registers] registers with [llength $eco_cells] cells"

proc register_key {name} {
    return [string map {\\ {}} [regsub {\$_.*$} $name {}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# Cells of one function differ only in the drive strength at the end of the name.
proc cell_type {master} {
    return [regsub {_[0-9]+$} $master {}]
}

# Trace a net back through buffers and delay cells to the net that carries
# the same signal at its source.
proc root_of {net} {
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} { return $net }
        set input [[$driver getInst] findITerm A]
        set upstream [$input getNet]
        if {$upstream eq "NULL"} { return $net }
        set net $upstream
    }
}

# Note the cells that already drive nothing, so that the sweep leaves them.
proc unloaded_cells {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        set outputs 0
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]]} { set loaded 1; break }
            foreach sink [$net getITerms] {
                if {[$sink isInputSignal]} { set loaded 1; break }
            }
            if {$loaded} break
        }
        if {$outputs && !$loaded} { dict set cells [$inst getName] 1 }
    }
    return $cells
}
set unloaded_before [unloaded_cells $block]

# Registers of the old database by their RTL names
set old_registers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        dict set old_registers [register_key [$inst getName]] $inst
    }
}

set twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
           sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

# Create each new register as its scan twin, with its output net, so that
# the cones can reach it.
set added_registers {}
set changed_registers {}
set new_nets [dict create]
foreach register $eco_registers {
    lassign $register name master connections siblings
    set key [register_key $name]
    if {[dict exists $old_registers $key]} {
        lappend changed_registers $register
        continue
    }
    set twin [$db findMaster [dict get $twins $master]]
    set inst [odb::dbInst_create $block $twin $name]
    set net [odb::dbNet_create $block "${key}_$prefix"]
    [$inst findITerm Q] connect $net
    dict set new_nets "reg:$key" $net
    lappend added_registers $register
}
puts "patch: [llength $added_registers] registers added, [llength $changed_registers] changed"

# Take an input port's signal after its port buffer, so that no new gate
# meets the port directly.
proc port_buffered {net} {
    foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && [is_buffer [$sink getInst]]} {
            set output [[$sink getInst] findITerm X]
            if {[$output getNet] ne "NULL"} { return [$output getNet] }
        }
    }
    return $net
}

# Map each net of the cones to a net of the old database: the edges by the
# register, block or port that drives them.
set mapped [dict create]
set edge_refs [dict create]
foreach {name ref} $eco_nets {
    lassign $ref kind owner pin
    switch $kind {
        pin {
            set key [register_key $owner]
            if {[dict exists $new_nets "reg:$key"]} {
                dict set mapped $name [dict get $new_nets "reg:$key"]
                continue
            }
            set inst [$block findInst $owner]
            if {$inst eq "NULL" && [dict exists $old_registers $key]} { set inst [dict get $old_registers $key] }
            if {$inst eq "NULL"} { utl::error ECO 201 "Driver $owner of $name is not in the start database." }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} { utl::error ECO 202 "$owner/$pin drives no net in the start database." }
            dict set mapped $name $net
        }
        port {
            set net [[$block findBTerm $owner] getNet]
            if {$net eq "NULL"} { utl::error ECO 203 "Port $owner has no net in the start database." }
            dict set mapped $name [port_buffered $net]
        }
    }
}

# Cell functions from the Liberty file, as Tcl expressions over $in(PIN)
set functions [dict create]
set cell_name ""
set pin_name ""
foreach line [split [read [open $::env(ECO_LIBERTY)]] "\n"] {
    if {[regexp {^\s*cell\s*\(\s*"?([\w]+)"?\s*\)} $line -> cell_name]} continue
    if {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin_name]} continue
    if {[regexp {function\s*:\s*"([^"]+)"} $line -> text]} {
        if {$text eq "1"} { set text -1 }
        set text [regsub -all {([A-Za-z_][A-Za-z_0-9]*)} $text {$in(\1)}]
        dict set functions $cell_name $pin_name [string map {! ~ * & + |} $text]
    }
}

# Combinational cells with one output and a known function
proc logic_function {master} {
    global functions
    if {![dict exists $functions $master]} { return {} }
    set outputs [dict get $functions $master]
    if {[dict size $outputs] != 1} { return {} }
    set text [lindex [dict values $outputs] 0]
    if {[string match {*IQ*} $text] || [string match {*CLK*} $text]} { return {} }
    return $outputs
}

# Truth tables over at most ECO_SUPPORT inputs are compared exactly: each input
# takes the pattern of one bit of the row number.
set support_limit [expr {[info exists ::env(ECO_SUPPORT)] ? $::env(ECO_SUPPORT) : 16}]
proc row_pattern {count bit} {
    global row_patterns
    if {[info exists row_patterns($count,$bit)]} { return $row_patterns($count,$bit) }
    set rows [expr {1 << $count}]
    set run [expr {1 << $bit}]
    set block [expr {((1 << $run) - 1) << $run}]
    set value 0
    for {set start 0} {$start < $rows} {incr start [expr {2 * $run}]} {
        set value [expr {$value | ($block << $start)}]
    }
    set row_patterns($count,$bit) $value
    return $value
}

# Old side: what drives a net, as a boundary key or a logic cell
proc old_source {net} {
    set driver [driver_of $net]
    if {$driver eq ""} {
        foreach bterm [$net getBTerms] { return [list edge "port:[$bterm getName]"] }
        return [list edge "net:[$net getName]"]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[llength [logic_function $master]]} { return [list logic $inst [[$driver getMTerm] getName]] }
    return [list edge "pin:[register_key [$inst getName]]:[[$driver getMTerm] getName]"]
}

proc old_support {net} {
    global old_supports support_limit
    if {[dict exists $old_supports $net]} { return [dict get $old_supports $net] }
    dict set old_supports $net {}
    lassign [old_source $net] kind owner pin
    if {$kind eq "edge"} {
        set support [list $owner]
    } else {
        set support {}
        foreach iterm [$owner getITerms] {
            if {![$iterm isInputSignal]} continue
            set input [$iterm getNet]
            if {$input eq "NULL"} { set support [lrepeat [expr {$support_limit + 1}] x]; break }
            set support [lsort -unique [concat $support [old_support $input]]]
            if {[llength $support] > $support_limit} break
        }
    }
    dict set old_supports $net $support
    return $support
}

proc old_value {net order memo_name} {
    upvar 1 $memo_name memo
    if {[info exists memo($net)]} { return $memo($net) }
    lassign [old_source $net] kind owner pin
    set count [llength $order]
    if {$kind eq "edge"} {
        set value [row_pattern $count [lsearch -exact $order $owner]]
    } else {
        set text [dict get [logic_function [[$owner getMaster] getName]] $pin]
        array set in {}
        foreach iterm [$owner getITerms] {
            if {![$iterm isInputSignal]} continue
            set in([[$iterm getMTerm] getName]) [old_value [$iterm getNet] $order memo]
        }
        set value [expr {[expr $text] & ((1 << (1 << $count)) - 1)}]
    }
    set memo($net) $value
    return $value
}

# New side: the cone's nets by their drivers and edges
set new_drivers [dict create]
foreach cell $eco_cells {
    lassign $cell name master connections
    set cell_master [$db findMaster $master]
    foreach {pin net} $connections {
        if {[[$cell_master findMTerm $pin] getIoType] eq "OUTPUT"} { dict set new_drivers $net [list $name $master $pin $connections] }
    }
}
set new_edges [dict create]
foreach {name ref} $eco_nets {
    lassign $ref kind owner pin
    switch $kind {
        pin  { dict set new_edges $name "pin:[register_key $owner]:$pin" }
        port { dict set new_edges $name "port:$owner" }
    }
}

proc new_support {net} {
    global new_supports new_drivers new_edges support_limit db
    if {[dict exists $new_supports $net]} { return [dict get $new_supports $net] }
    if {[dict exists $new_edges $net]} {
        set support [list [dict get $new_edges $net]]
    } else {
        lassign [dict get $new_drivers $net] name master pin connections
        set support {}
        set cell_master [$db findMaster $master]
        foreach {input_pin input} $connections {
            if {[[$cell_master findMTerm $input_pin] getIoType] eq "OUTPUT"} continue
            set support [lsort -unique [concat $support [new_support $input]]]
        }
    }
    dict set new_supports $net $support
    return $support
}

proc new_value {net order memo_name} {
    global new_drivers new_edges db
    upvar 1 $memo_name memo
    if {[info exists memo($net)]} { return $memo($net) }
    set count [llength $order]
    if {[dict exists $new_edges $net]} {
        set value [row_pattern $count [lsearch -exact $order [dict get $new_edges $net]]]
    } else {
        lassign [dict get $new_drivers $net] name master pin connections
        set text [dict get [logic_function $master] $pin]
        array set in {}
        set cell_master [$db findMaster $master]
        foreach {input_pin input} $connections {
            if {[[$cell_master findMTerm $input_pin] getIoType] eq "OUTPUT"} continue
            set in($input_pin) [new_value $input $order memo]
        }
        set value [expr {[expr $text] & ((1 << (1 << $count)) - 1)}]
    }
    set memo($net) $value
    return $value
}

# Index the old logic of the units that the ECO touches by truth table.
set old_supports [dict create]
set old_index [dict create]
set region {}
foreach inst [$block getInsts] {
    if {![regexp {^(u_axi_regs|u_sequencer|u_distributor|u_acq_fifo)/} [$inst getName]]} continue
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    foreach pin {D RESET_B} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { lappend region $net }
    }
}
set seen [dict create]
while {[llength $region]} {
    set net [lindex $region end]
    set region [lrange $region 0 end-1]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set support [old_support $net]
    if {[llength $support] <= $support_limit && ![string match net:* [lindex $support 0]] && ![llength [$net getBTerms]]} {
        array unset memo
        set key [list $support [old_value $net $support memo]]
        if {![dict exists $old_index $key]} { dict set old_index $key $net }
    }
    lassign [old_source $net] kind owner pin
    if {$kind eq "logic"} {
        foreach iterm [$owner getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend region [$iterm getNet] }
        }
    }
}
puts "patch: [dict size $old_index] functions of the start database indexed from [dict size $seen] nets"

# Map each needed net of the cones: to an old net of the same function, else
# through a copy of its driver, whose inputs are mapped in turn.
set new_supports [dict create]
set copies {}
set reused 0
proc map_net {net} {
    global mapped new_drivers old_index support_limit db block copies reused
    if {[dict exists $mapped $net]} { return [dict get $mapped $net] }
    set support [new_support $net]
    if {[llength $support] <= $support_limit} {
        array unset memo
        set key [list $support [new_value $net $support memo]]
        if {[dict exists $old_index $key]} {
            dict set mapped $net [dict get $old_index $key]
            incr reused
            return [dict get $mapped $net]
        }
    }
    if {![dict exists $new_drivers $net]} { utl::error ECO 204 "Net $net of the cones has no driver and no edge." }
    lassign [dict get $new_drivers $net] name master pin connections
    set cell_master [$db findMaster $master]

    # a buffer of synthesis passes its input on
    if {[regexp {^sg13g2_buf_} $master]} {
        foreach {input_pin input} $connections {
            if {$input_pin eq "A"} {
                dict set mapped $net [map_net $input]
                return [dict get $mapped $net]
            }
        }
    }

    set inputs {}
    foreach {input_pin input} $connections {
        if {[[$cell_master findMTerm $input_pin] getIoType] eq "OUTPUT"} continue
        lappend inputs $input_pin [map_net $input]
    }
    set unit [file dirname $name]
    set base [file tail $name]
    set copy_name [expr {$unit eq "." ? "$::prefix$base" : "$unit/$::prefix$base"}]
    set inst [odb::dbInst_create $block $cell_master $copy_name]
    foreach {input_pin input} $inputs { [$inst findITerm $input_pin] connect $input }
    set output [odb::dbNet_create $block "[regsub -all {\.} $copy_name /]_$pin"]
    [$inst findITerm $pin] connect $output
    dict set mapped $net $output
    lappend copies $inst
    return $output
}
foreach register $eco_registers {
    lassign $register name master connections siblings
    foreach {pin net} $connections { map_net $net }
}

puts "patch: [llength $copies] cone cells copied, $reused found in the start database"

# Give a register's clock, reset and scan enable the nets of a neighbour that
# shares them in the patched netlist.
proc sibling_net {siblings pin} {
    global old_registers
    if {![dict exists $siblings $pin]} { return {} }
    foreach key [dict get $siblings $pin] {
        if {![dict exists $old_registers $key]} continue
        set net [[[dict get $old_registers $key] findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        if {$pin eq "CLK" && [llength [$net getITerms]] > 8} continue
        return [list $key $net]
    }
    return {}
}

# Find the scan input that a register's output reaches, through buffers,
# or the scan output port at a chain's end.
proc scan_successor {net} {
    set frontier [list $net]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} continue
            if {[[$sink getMTerm] getName] eq "SCD"} { return [list iterm $sink] }
            set other [$sink getInst]
            if {[is_buffer $other]} { lappend frontier [[$other findITerm X] getNet] }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return [list bterm $bterm] }
        }
    }
    return {}
}

# Connect the new registers and splice each into its neighbour's scan chain,
# just after that neighbour.
set spliced {}
foreach register $added_registers {
    lassign $register name master connections siblings
    set key [register_key $name]
    set inst [$block findInst $name]
    lassign [sibling_net $siblings CLK] neighbour clock
    if {$neighbour eq ""} { utl::error ECO 205 "No register of the start database shares the clock of $key." }
    [$inst findITerm CLK] connect $clock
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect [dict get $mapped $net]
    }
    lassign [sibling_net $siblings RESET_B] reset_neighbour reset
    if {$reset_neighbour ne ""} { [$inst findITerm RESET_B] connect $reset }
    if {[[$inst findITerm RESET_B] getNet] eq "NULL"} { utl::error ECO 207 "$key has no reset net." }
    set neighbour_inst [dict get $old_registers $neighbour]
    [$inst findITerm SCE] connect [[$neighbour_inst findITerm SCE] getNet]
    set successor [scan_successor [[$neighbour_inst findITerm Q] getNet]]
    if {![llength $successor]} { utl::error ECO 206 "The scan path of $neighbour reaches no scan input." }
    lassign $successor kind target
    set q [[$inst findITerm Q] getNet]
    set chain_net [$target getNet]
    $target disconnect
    $target connect $q
    [$inst findITerm SCD] connect $chain_net
    set next [expr {$kind eq "iterm" ? [[$target getInst] getName] : [$target getName]}]
    lappend spliced [list $key $neighbour $next]
    puts "patch: added $key on [$clock getName] beside $neighbour, scan between $neighbour and $next"
}

# Move the changed registers' inputs to their new cones.
foreach register $changed_registers {
    lassign $register name master connections siblings
    set inst [dict get $old_registers [register_key $name]]
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect [dict get $mapped $net]
    }
    puts "patch: changed [register_key $name], [expr {[llength $connections] / 2}] inputs moved"
}

# Sweep the cells that no longer drive anything, repeatedly.
set removed {}
while 1 {
    set dead {}
    dict for {name flag} [unloaded_cells $block] {
        if {[dict exists $unloaded_before $name]} continue
        set inst [$block findInst $name]
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} continue
        lappend dead $inst
    }
    if {![llength $dead]} break
    foreach inst $dead {
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
        }
        lappend removed [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
        foreach net $outputs {
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
        }
    }
}
puts "patch: [llength $removed] cells removed that drove nothing after the patch"

# Put each copy at the centre of the cells that it connects to, for the
# legalizer to settle.
foreach inst [concat $copies [lmap register $added_registers { $block findInst [lindex $register 0] }]] {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE" || [$peer getPlacementStatus] eq "UNPLACED"} continue
            if {[[$peer getMaster] isBlock]} continue
            lassign [$peer getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs]} {
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setPlacementStatus PLACED
    }
}

# Lists for the run record and the sign-off configuration
set file [open $out w]
foreach inst $copies { puts $file "added\t[$inst getName]\t[[$inst getMaster] getName]" }
foreach register $added_registers {
    set inst [$block findInst [lindex $register 0]]
    puts $file "added\t[$inst getName]\t[[$inst getMaster] getName]"
}
foreach entry $removed { puts $file "removed\t[join $entry \t]" }
foreach entry $spliced { puts $file "scan\t[join $entry \t]" }
close $file

set ::eco_new_cells [concat $copies [lmap register $added_registers { $block findInst [lindex $register 0] }]]
puts "patch: [llength $copies] copies and [llength $added_registers] registers added, [llength $removed] cells removed, lists in $out"

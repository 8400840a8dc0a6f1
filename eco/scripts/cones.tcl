# Fan-in cones of the ECO registers in the patched netlist

set platform $::env(PLATFORM_DIR)
set out $::env(CONES_OUT)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $::env(CONES_SLICE_LEF)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(CONES_SLICE_LIB)
read_verilog $::env(CONES_NETLIST)
link_design mig_engine
set block [ord::get_db_block]
puts "cones: read $::env(CONES_NETLIST), [llength [$block getInsts]] cells"

# Registers end a cone, as do ports, clock gates and the hardened blocks.
proc stops_cone {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    return [regexp {^sg13g2_(s?df|dl|s?lgcp)} [$master getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Name the net at a cone's edge as the old database can find it: by the
# register, block or port that drives it.
proc edge_ref {net} {
    set driver [driver_of $net]
    if {$driver ne ""} {
        return [list pin [[$driver getInst] getName] [[$driver getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
        return [list port [$bterm getName]]
    }
    utl::error ECO 101 "Net [$net getName] has no driver."
}

# Walk back from each register's input pins through the logic between registers.
# Registers are named as in the RTL, without the escapes and the suffix that
# synthesis adds (u_axi_regs/irq_status[2] for u_axi_regs/irq_status\[2\]$_SDFF_PP0_).
proc register_key {name} {
    return [string map {\\ {}} [regsub {\$_.*$} $name {}]]
}

set keys [dict create]
foreach inst [$block getInsts] {
    if {[stops_cone $inst]} { dict set keys [register_key [$inst getName]] $inst }
}

# Walk back from each register's input pins through the logic between registers.
set cells [dict create]
set nets [dict create]
set registers {}
set queue {}
foreach line [split [read [open $::env(CONES_TARGETS)]] "\n"] {
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} continue
    set key [lindex $line 0]
    set pins [lrange $line 1 end]
    if {![dict exists $keys $key]} { utl::error ECO 102 "Register $key is not in the patched netlist." }
    set inst [dict get $keys $key]
    set connections {}
    set siblings [dict create]
    foreach pin [concat CLK $pins] {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} { utl::error ECO 103 "$key/$pin is not connected." }

        # Registers on the same clock or reset net, nearest name first. A reset
        # is taken from them, and only a tie cell is copied.
        set others {}
        foreach iterm [$net getITerms] {
            set other [$iterm getInst]
            if {$other ne $inst && [[$iterm getMTerm] getName] eq $pin && [stops_cone $other]} {
                set other_key [register_key [$other getName]]
                set common 0
                while {$common < [string length $key] && [string index $key $common] eq [string index $other_key $common]} { incr common }
                lappend others [list $common $other_key]
            }
        }
        set others [lrange [lmap entry [lsort -integer -decreasing -index 0 $others] { lindex $entry 1 }] 0 63]
        set driver [driver_of $net]
        set tied [expr {$driver ne "" && [regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]]}]
        if {$pin eq "CLK" || ($pin eq "RESET_B" && !$tied && [llength $others])} {
            dict set siblings $pin $others
        } elseif {$pin ne "CLK"} {
            lappend connections $pin [$net getName]
            lappend queue $net
        }
    }
    lappend registers [list [$inst getName] [[$inst getMaster] getName] $connections $siblings]
}

while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [$net getName]
    if {[dict exists $nets $name]} continue
    set driver [driver_of $net]
    if {$driver eq "" || [stops_cone [$driver getInst]]} {
        dict set nets $name [edge_ref $net]
        continue
    }
    dict set nets $name [list cell [[$driver getInst] getName] [[$driver getMTerm] getName]]
    set inst [$driver getInst]
    if {[dict exists $cells [$inst getName]]} continue
    set connections {}
    foreach iterm [$inst getITerms] {
        set inet [$iterm getNet]
        if {$inet eq "NULL" || [$iterm isSpecial]} continue
        lappend connections [[$iterm getMTerm] getName] [$inet getName]
        if {[$iterm isInputSignal]} { lappend queue $inet }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] $connections]
}

# Write the cones for the patch session.
set file [open $out w]
puts $file "set eco_registers {"
foreach register $registers { puts $file "    [list $register]" }
puts $file "}"
puts $file "set eco_cells {"
dict for {name cell} $cells { puts $file "    [list [list $name {*}$cell]]" }
puts $file "}"
puts $file "set eco_nets {"
dict for {name ref} $nets { puts $file "    [list $name $ref]" }
puts $file "}"
close $file
set edges [llength [lsearch -all -index 0 [dict values $nets] pin]]
puts "cones: [llength $registers] registers, [dict size $cells] cells, [dict size $nets] nets ($edges from registers and blocks)"
puts "cones: wrote $out"

# Top scan chains

# Stitch the top's scan flops into its own chains, one clock domain to a chain, so
# that no chain crosses between clocks that are asynchronous in functional mode.
# Within a domain the flops are ordered along a serpentine of vertical strips and
# cut into runs of equal length.
set block [ord::get_db_block]
set strip [ord::microns_to_dbu $::env(SCAN_STRIP_WIDTH)]
set core_net [[$block findBTerm clk_core] getNet]
set acq_net [[$block findBTerm clk_acq] getNet]

# Name the domain of a flop by the test multiplexer ahead of its clock pin,
# through clock gates and buffers. A test multiplexer passes clk_core on A1 in
# test mode and its own clock on A0.
proc ::scan_domain {inst core_net acq_net} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && $net ne $core_net} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set a1 [$driver findITerm A1]
        if {$a1 ne "NULL" && [$a1 getNet] eq $core_net} {
            return [expr {[[$driver findITerm A0] getNet] eq $acq_net ? "acq" : "axi"}]
        }
        if {[$driver findITerm GCLK] ne "NULL"} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return core
}

# Collect the scan flops outside the slices by domain
set domains [dict create acq {} axi {} core {}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set column [expr {$x / $strip}]
    set height [expr {$column % 2 ? -$y : $y}]
    dict lappend domains [::scan_domain $inst $core_net $acq_net] [list $column $height $inst]
}
dict for {domain flops} $domains {
    puts "scan: [llength $flops] flops on the $domain clock"
}

# A chain must not end on a synchronizer's first stage, whose output may be
# metastable, nor on a flop that already drives a port.
proc ::scan_bad_tail {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} { return 0 }
    if {[llength [$net getBTerms]]} { return 1 }
    return [regexp {[./]meta(\[[0-9]+\])?(\$[^./]*)?$} [$inst getName]]
}

# A flop drives a clock where its output is the functional input of a test
# multiplexer, whose other input is clk_core.
proc ::scan_drives_clock {inst core_net} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        set a1 [[$iterm getInst] findITerm A1]
        if {[[$iterm getMTerm] getName] eq "A0" && $a1 ne "NULL" && [$a1 getNet] eq $core_net} { return 1 }
    }
    return 0
}

proc ::scan_output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# Cut each domain into its chains, in the order given by port index
set plan [dict create]
foreach {index domain} $::env(ENGINE_SCAN_CHAINS) {
    dict lappend plan $domain $index
}
dict for {domain indices} $plan {
    set flops [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $domain]]]
    set count [llength $flops]
    set chains [llength $indices]
    if {$count < $chains} {
        utl::error FLW 920 "Only $count scan flops on the $domain clock for $chains chains."
    }
    for {set chain 0} {$chain < $chains} {incr chain} {
        set index [lindex $indices $chain]
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set members [lmap entry [lrange $flops $first $last] { lindex $entry 2 }]

        # move a flop that may end the chain to its end
        set end [expr {[llength $members] - 1}]
        while {$end >= 0 && [::scan_bad_tail [lindex $members $end]]} { incr end -1 }
        if {$end < 0} {
            utl::error FLW 921 "Chain $index has no flop that may end it."
        }
        set tail [lindex $members $end]
        set members [concat [lreplace $members $end $end] [list $tail]]

        # Follow a flop whose output is a clock by a register of its own unit.
        # Hold repair cannot pad a clock net, and the divider hangs on the
        # clock tree apart from the rest of the chain.
        foreach inst $members {
            if {![::scan_drives_clock $inst $core_net]} continue
            set prefix [string range [$inst getName] 0 [string last . [$inst getName]]]
            set mates [lsearch -all -inline -glob [lmap member $members { $member getName }] "$prefix*"]
            set mate [lsearch -inline -not -exact $mates [$inst getName]]
            if {$mate eq ""} continue
            set mate [$block findInst $mate]
            set members [lsearch -all -inline -not -exact $members $mate]
            set members [linsert $members [expr {[lsearch -exact $members $inst] + 1}] $mate]
        }

        # scan_in to the first flop
        set port_in [$block findBTerm "scan_in\[$index\]"]
        set previous [$port_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$index\]"]
            $port_in connect $previous
        }

        # flop to flop
        foreach inst $members {
            set scd [$inst findITerm SCD]
            if {[$scd getNet] ne "NULL"} { $scd disconnect }
            $scd connect $previous
            set previous [::scan_output_net $inst]
        }

        # last flop to scan_out, dropping the tie cell that held it in synthesis
        set port_out [$block findBTerm "scan_out\[$index\]"]
        set old [$port_out getNet]
        if {$old ne "NULL"} {
            $port_out disconnect
            foreach iterm [$old getITerms] {
                if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1} {
                    odb::dbInst_destroy [$iterm getInst]
                }
            }
            if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
                odb::dbNet_destroy $old
            }
        }
        $port_out connect $previous
        puts "scan: chain $index on the $domain clock has [llength $members] flops, [[lindex $members 0] getName] first, [$tail getName] last"
    }
}

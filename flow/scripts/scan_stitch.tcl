# Scan chain stitching

# Stitch the scan flops into balanced chains by location: sort them along a serpentine
# of vertical strips, cut that order into equal runs, and join scan_in[i] to scan_out[i]
# through run i.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set strip [ord::microns_to_dbu $::env(SCAN_STRIP_WIDTH)]
set sync_pattern $::env(SCAN_SYNC_PATTERN)

# collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set column [expr {$x / $strip}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend flops [list $column $height [$inst getName] $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
if {$count < $chains} {
    utl::error FLW 910 "Only $count scan flops for $chains chains."
}
puts "scan: stitching $count flops into $chains chains"

# A chain must not end on a synchronizer's first stage, whose output may be metastable,
# nor on a flop that already drives a port.
proc ::scan_bad_tail {inst pattern} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} { return 0 }
    if {[llength [$net getBTerms]]} { return 1 }
    if {![string match $pattern [$inst getName]]} { return 0 }
    foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && [[$sink getMTerm] getName] eq "D"
            && [[[$sink getInst] getMaster] findMTerm SCD] ne "NULL"} { return 1 }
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

for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set members [lmap entry [lrange $flops $first $last] { lindex $entry 3 }]

    # move a flop that may end the chain to its end
    set end [expr {[llength $members] - 1}]
    while {$end >= 0 && [::scan_bad_tail [lindex $members $end] $sync_pattern]} { incr end -1 }
    if {$end < 0} {
        utl::error FLW 911 "Chain $chain has no flop that may end it."
    }
    set tail [lindex $members $end]
    set members [concat [lreplace $members $end $end] [list $tail]]

    # scan_in[i] to the first flop
    set port_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$port_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port_in connect $net
    }
    set previous $net

    # flop to flop
    foreach inst $members {
        set scd [$inst findITerm SCD]
        if {[$scd getNet] ne "NULL"} { $scd disconnect }
        $scd connect $previous
        set previous [::scan_output_net $inst]
    }

    # last flop to scan_out[i], dropping the tie cell that held it in synthesis
    set port_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$port_out getNet]
    if {$old ne "NULL"} {
        $port_out disconnect
        foreach iterm [$old getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1} {
                odb::dbInst_destroy $driver
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $port_out connect $previous
    puts "scan: chain $chain has [llength $members] flops, [[lindex $members 0] getName] first, [$tail getName] last"
}

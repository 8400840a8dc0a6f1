# Scan flop swap

# Replace each flop by its scan twin, which has the same pins plus SCD and SCE, and tie
# SCE to scan_en. Done with odb because the stock scan_replace crashes once the IHP grid
# is built. SCD stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}

# count the flops first
set flops {}
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $twins $master]} {
        lappend flops $inst
    } elseif {[regexp {^sg13g2_(df|dl[hl])} $master]} {
        lappend plain "[$inst getName] ($master)"
    }
}
if {[llength $plain]} {
    utl::error FLW 901 "No scan twin for [llength $plain] sequential cells, such as [lindex $plain 0]."
}
puts "scan: swapping [llength $flops] flops"

foreach inst $flops {
    set name [$inst getName]
    set twin [$db findMaster [dict get $twins [[$inst getMaster] getName]]]

    # note the connections, then put the twin in the flop's place under its name
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    set dont_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_en
    $scan setDoNotTouch $dont_touch
}
puts "scan: [llength $flops] scan flops, SCE on scan_en"

# Open every clock gate in shift. Synthesis ties the test enable of the gates that it
# adds low, so join each gate's SCE to scan_en, then remove the tie cells and buffers
# that are left driving nothing.
proc scan_tied {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        set master [[$driver getMaster] getName]
        if {[regexp {^sg13g2_tie(lo|hi)$} $master]} { return 1 }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
set opened 0
set candidates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set sce [$inst findITerm SCE]
    set net [$sce getNet]
    if {$net eq $scan_en || ($net ne "NULL" && ![scan_tied $net])} continue
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend candidates [[$iterm getInst] getName] }
        }
    }
    $sce disconnect
    $sce connect $scan_en
    incr opened
}
set removed 0
while {[llength $candidates]} {
    set candidates [lassign $candidates name]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {![regexp {^sg13g2_(tielo|tiehi|buf_|inv_)} [[$inst getMaster] getName]]} continue
    set loads 0
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial]} continue
        if {[$iterm isOutputSignal]} {
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        } else {
            lappend inputs $net
        }
    }
    if {$loads} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial] && [$iterm isOutputSignal]} {
            $iterm disconnect
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    incr removed
    foreach net $inputs {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend candidates [[$iterm getInst] getName] }
        }
    }
}
puts "scan: SCE of $opened clock gates joined to scan_en, $removed tie cells and buffers removed"

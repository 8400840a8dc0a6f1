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

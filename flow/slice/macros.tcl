# SRAM column

# Stack the four bank SRAMs along the west edge of the core, flush with its north-west
# corner, in two facing pairs: the accumulator banks above, the working banks below.
# The upper SRAM of a pair is R0 (pins on its south edge), the lower one MX, so the
# pins of a pair face each other across the channel.
set block [ord::get_db_block]
set core [$block getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set top [ord::dbu_to_microns [$core yMax]]

# Find the SRAMs by master, and tell their banks by the wrapper instance in their
# names. SLICE_BANKS lists bank:wrapper pairs from north to south.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SLICE_SRAM)} { lappend srams $inst }
}
if {[llength $srams] != 4} {
    utl::error FLW 930 "Expected 4 instances of $::env(SLICE_SRAM), found [llength $srams]."
}
set banks {}
foreach pair $::env(SLICE_BANKS) {
    lassign [split $pair :] bank wrapper
    set found {}
    foreach inst $srams {
        if {[string first $wrapper [string map {\\ {}} [$inst getName]]] >= 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 931 "Bank $bank ($wrapper) matches [llength $found] SRAM instances."
    }
    lappend banks $bank [lindex $found 0]
}

# north to south: pair pitch is two SRAMs and a channel, with the two halos between pairs
set height [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getHeight]]
set channel $::env(SLICE_CHANNEL)
set gap $::env(SLICE_PAIR_GAP)
set y [expr {$top - $height}]
set orientation R0
foreach {bank inst} $banks {
    set y [expr {round($y * 200) / 200.0}]
    place_macro -macro_name [$inst getName] -location [list $left $y] -orientation $orientation -exact
    puts "macros: bank $bank [$inst getName] at ($left, $y) $orientation"

    # keep cells 10 um clear of the SRAM, as its halo
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu 10]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
    if {$orientation eq "R0"} {
        set y [expr {$y - $channel - $height}]
        set orientation MX
    } else {
        set y [expr {$y - $gap - $height}]
        set orientation R0
    }
}

# Spare flop clock latency

set corner $::env(VIEW_CORNER)
set prefix $::env(SPARE_PREFIX)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Return the rising clock edges' latest arrival at a pin, by clock
proc arrivals {pin} {
    with_output_to_variable text { report_arrival -digits 4 [get_pins $pin] }
    set found {}
    foreach {match clock late} [regexp -all -inline {\((\S+) \^\) r [-\d.]+:([-\d.]+)} $text] {
        dict set found $clock $late
    }
    return $found
}

proc pin_name {inst} {
    string map {[ \\[ ] \\]} "[$inst getName]/CLK"
}

# Gather the registers' and the spare flops' arrivals by clock
set registers {}
set spares {}
set spare_count 0
set clocked 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL"} continue
    set spare [string match "${prefix}_*" [$inst getName]]
    set found [arrivals [pin_name $inst]]
    incr spare_count $spare
    if {$spare && [dict size $found]} { incr clocked }
    dict for {clock late} $found {
        if {$spare} {
            dict lappend spares $clock [list $late [$inst getName]]
        } else {
            dict lappend registers $clock $late
        }
    }
}

# Report each clock's register mean and spread against the spare flops
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }
dict for {clock values} $registers {
    set register_mean [mean $values]
    puts [format "latency: %s %s, %d registers, mean %.3f ns, %.3f to %.3f ns" $corner $clock \
        [llength $values] $register_mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    if {![dict exists $spares $clock]} continue
    set entries [dict get $spares $clock]
    set spare_values [lmap entry $entries { lindex $entry 0 }]
    set sorted [lsort -real -index 0 $entries]
    puts [format "latency: %s %s, %d spare flops, mean %.3f ns (%+.3f ns on the registers), %.3f ns at %s to %.3f ns at %s" \
        $corner $clock [llength $spare_values] [mean $spare_values] [expr {[mean $spare_values] - $register_mean}] \
        {*}[lindex $sorted 0] {*}[lindex $sorted end]]
}
if {!$spare_count || $clocked < $spare_count} {
    utl::error FLW 960 "[expr {$spare_count - $clocked}] of $spare_count spare flops have no clock arrival."
}
puts "latency: $corner, $clocked of $spare_count spare flops clocked"


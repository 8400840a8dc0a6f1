# SRAM clock gates off the tree

# Take each SRAM's clock gate off the core clock before the tree is built, so that
# the tree does not balance the SRAM against the bank registers. The gates are hung
# on an early branch of the finished tree (tree_finish.tcl).
set block [ord::get_db_block]
set ::slice_sram_gates {}
foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach sink [[$output getNet] getITerms] {
        if {[[[$sink getInst] getMaster] isBlock] && [[$sink getMTerm] getName] eq "A_CLK"} {
            lappend ::slice_sram_gates [$inst getName]
        }
    }
}
if {[llength $::slice_sram_gates] != 4} {
    utl::error FLW 950 "Expected 4 SRAM clock gates, found [llength $::slice_sram_gates]."
}

# All four gates hang on the root gate's output, whose tree they rejoin.
set nets [lsort -unique [lmap name $::slice_sram_gates {
    [[[$block findInst $name] findITerm CLK] getNet] getName
}]]
if {[llength $nets] != 1} {
    utl::error FLW 951 "The SRAM clock gates hang on [llength $nets] nets: $nets."
}
set ::slice_sram_clock_net [lindex $nets 0]
foreach name $::slice_sram_gates {
    puts "tree: $name off $::slice_sram_clock_net until the tree is built"
    [[$block findInst $name] findITerm CLK] disconnect
}

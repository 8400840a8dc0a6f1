# Clock trunk, root and branches

set block [ord::get_db_block]
set die [$block getDieArea]
set center_x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set center_y [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set core_net [[$block findBTerm clk_core] getNet]

proc ::engine_pin_name {iterm} {
    return [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Route the tree's trunks above the cells' pins, as the builder prices them.
# Long trunks on Metal2 and Metal3 came out slower than the tree stage's estimate.
set_routing_layers -clock $::env(CLOCK_ROUTING_LAYERS)

# Drop the band regions, which have served global placement. The cells of the
# tree and of repair join no region, and the legalizer would otherwise put every
# one of them outside the center region, in the channels.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Keep the mouths of the channels between the slices free of cells. Repair and
# legalizing would otherwise fill them from the crowded band center, and the
# wires to those cells would crowd the band's edge there.
set side $::env(ENGINE_SIDE)
set width $::env(ENGINE_SLICE_WIDTH)
set height $::env(ENGINE_SLICE_HEIGHT)
set channel $::env(ENGINE_CHANNEL)
set edge $::env(ENGINE_EDGE)
set west [expr {floor(($side - 2 * $width - $channel) / 2 / 0.48 + 1e-6) * 0.48}]
set channel_x0 [ord::microns_to_dbu [expr {$west + $width}]]
set channel_x1 [ord::microns_to_dbu [expr {$west + $width + $channel}]]
set band_bottom [expr {$edge + $height}]
set band_top [expr {$side - $edge - $height}]
set mouth $::env(ENGINE_CHANNEL_MOUTH)
foreach {y0 y1} [list [expr {$band_bottom - $mouth}] $band_bottom $band_top [expr {$band_top + $mouth}]] {
    odb::dbBlockage_create $block $channel_x0 [ord::microns_to_dbu $y0] $channel_x1 [ord::microns_to_dbu $y1]
}

# Take the test multiplexers' clk_core inputs and the divider's registers off
# clk_core, so that the tree builder gives the acquisition and register-port
# domains trees of their own. They are hung on the finished tree
# (tree_finish.tcl).
set ::engine_test_muxes {}
set ::engine_divider ""
foreach iterm [$core_net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "A1" || [$inst findITerm S] eq "NULL"} continue
    lappend ::engine_test_muxes [$inst getName]
}
foreach name $::engine_test_muxes {
    set mux [$block findInst $name]

    # find the register behind A0, through any buffers or inverter pairs that
    # placement added
    set net [[$mux findITerm A0] getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        if {[$driver findITerm CLK] ne "NULL"} {
            set ::engine_divider [$driver getName]
            break
        }
        if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    [$mux findITerm A1] disconnect
    puts "tree: $name A1 off clk_core until the tree is built"
}
if {[llength $::engine_test_muxes] != 2 || $::engine_divider eq ""} {
    utl::error FLW 970 "Expected two test multiplexers and a divider, found $::engine_test_muxes and '$::engine_divider'."
}

# The divider's phase register goes with it, since the divider drives it.
set prefix [string range $::engine_divider 0 [string last . $::engine_divider]]
set ::engine_divider_registers {}
foreach iterm [$core_net getITerms] {
    set name [[$iterm getInst] getName]
    if {[string first $prefix $name] == 0 && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend ::engine_divider_registers $name
    }
}
foreach name $::engine_divider_registers {
    [[$block findInst $name] findITerm CLK] disconnect
    puts "tree: $name off clk_core until the tree is built"
}

# Move the phase register beside the divider, since the two share one clock net
# that no tree buffers. With the strips beside the slices blocked, placement once
# put them 1,232 um apart, and the net broke the clock slew limit.
lassign [[$block findInst $::engine_divider] getLocation] divider_x divider_y
foreach name $::engine_divider_registers {
    if {$name eq $::engine_divider} continue
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    if {abs($x - $divider_x) + abs($y - $divider_y) > [ord::microns_to_dbu 50]} {
        $inst setLocation [expr {$divider_x + [ord::microns_to_dbu 10]}] $divider_y
        puts "tree: $name moved beside the divider"
    }
}

# Take the unit clock gates off clk_core too. The tree builder balances a gated
# branch only coarsely against the rest, so each gate is hung where its
# registers meet the others. A register gate, whose output drives registers
# alone, stays on the tree as one more sink.
proc ::engine_register_gate {inst} {
    if {[$inst findITerm GCLK] eq "NULL"} { return 0 }
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        set master [[$load getInst] getMaster]
        if {![$load isInputSignal]} continue
        if {[$master isBlock] || [[$load getInst] findITerm GCLK] ne "NULL" || [[$load getMTerm] getName] ne "CLK"} {
            return 0
        }
    }
    return 1
}
set ::engine_gates {}
foreach iterm [$core_net getITerms] {
    set inst [$iterm getInst]
    if {[$inst findITerm GCLK] eq "NULL" || [::engine_register_gate $inst]} continue
    lappend ::engine_gates [$inst getName]
    $iterm disconnect
    puts "tree: [$inst getName] off clk_core until the tree is built"
}

# Put the root at the die center and the trunk up the south channel
set ::engine_clock_cells {}
proc ::engine_buffer {args} {
    set name [get_full_name [insert_buffer {*}$args]]
    lappend ::engine_clock_cells $name
    return $name
}
set root [::engine_buffer -net clk_core -buffer_cell sg13g2_buf_16 -location [list $center_x $center_y] \
    -buffer_name clk_root -net_name clk_root]
set load $root
foreach share {0.75 0.5 0.25} {
    set load [::engine_buffer -load_pins [get_pins $load/A] -buffer_cell sg13g2_buf_16 \
        -location [list $center_x [expr {$center_y * $share}]] -buffer_name clk_trunk -net_name clk_trunk]
}
set ::engine_root_net [[[$block findInst $root] findITerm X] getNet]
puts "tree: root $root at the die center on [$::engine_root_net getName], trunk of three buffers"

# Drive each slice clock pin from a buffer beside it. The pins lie at the same
# distance from the die center, so the four branches are equal.
set ::engine_slice_buffers {}
foreach iterm [$::engine_root_net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set y [expr {$y > $center_y ? $y - 8 : $y + 8}]
    lappend ::engine_slice_buffers [::engine_buffer -load_pins [get_pins [$inst getName]/clk_core] \
        -buffer_cell sg13g2_buf_8 -location [list $x $y] -buffer_name clk_slice -net_name clk_slice]
}
puts "tree: slice clock pins behind $::engine_slice_buffers"

# Drive the rest of the band through one buffer at the center, on whose net the
# tree is built
set loads {}
foreach iterm [$::engine_root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set name [[$iterm getInst] getName]
    if {$name in $::engine_slice_buffers} continue
    lappend loads [get_pins $name/[[$iterm getMTerm] getName]]
}
set head [::engine_buffer -load_pins $loads -buffer_cell sg13g2_buf_16 -location [list $center_x [expr {$center_y + 6}]] \
    -buffer_name clk_band -net_name clk_band]
set ::engine_band_head $head
set band_net [[[$block findInst $head] findITerm X] getNet]
puts "tree: [llength $loads] band sinks behind $head on [$band_net getName]"

# Put the ungated clk_core registers on port paths behind a branch of their own,
# taken off the band net until the tree is built. On the band's leaves they came
# 0.44 ns ahead of the mean, which the register gates' own trees set, so the
# branch is delayed to that mean once the gates hang (tree_finish.tcl).
proc ::engine_sequential {inst} {
    expr {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]}
}
proc ::engine_port_registers {block} {
    set registers [dict create]

    # walk forward from the data inputs to register D pins
    set queue {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
        if {[regexp {^(clk_|rst_|scan_|test_mode)} [$bterm getName]]} continue
        lappend queue [$bterm getNet]
    }
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[::engine_sequential $inst]} {
                if {[[$iterm getMTerm] getName] eq "D"} { dict set registers [$inst getName] 1 }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }

    # walk back from the data outputs to register Q pins
    set queue {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
        if {[string match clk_* [$bterm getName]]} continue
        lappend queue [$bterm getNet]
    }
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[::engine_sequential $inst]} {
                dict set registers [$inst getName] 1
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
            }
        }
    }
    return [dict keys $registers]
}
proc ::engine_middle {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [ord::dbu_to_microns [expr {round($sum_x / [llength $iterms])}]] \
        [ord::dbu_to_microns [expr {round($sum_y / [llength $iterms])}]]]
}
set port_clock_pins {}
foreach name [lsort [::engine_port_registers $block]] {
    set inst [$block findInst $name]
    if {[$inst findITerm GCLK] ne "NULL" || [[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] ne $band_net} continue
    lappend port_clock_pins [list [lindex [$inst getLocation] 0] $clock_pin]
    puts "tree: port register $name"
}
if {![llength $port_clock_pins]} {
    utl::error FLW 974 "No ungated port register on [$band_net getName]."
}
set port_clock_pins [lmap entry [lsort -integer -index 0 $port_clock_pins] { lindex $entry 1 }]
set ::engine_port_branch [::engine_buffer -load_pins [get_pins [lmap iterm $port_clock_pins { ::engine_pin_name $iterm }]] \
    -buffer_cell sg13g2_buf_8 -location [::engine_middle $port_clock_pins] \
    -buffer_name clk_port_branch -net_name clk_port_branch]
[[$block findInst $::engine_port_branch] findITerm A] disconnect

# Split the branch west to east into leaves within the kit's fanout limit, since
# the tree builder leaves a net of ten registers or fewer unbuffered.
set leaves [expr {([llength $port_clock_pins] + 7) / 8}]
set size [expr {([llength $port_clock_pins] + $leaves - 1) / $leaves}]
if {$leaves > 1} {
    for {set first 0} {$first < [llength $port_clock_pins]} {incr first $size} {
        set group [lrange $port_clock_pins $first [expr {$first + $size - 1}]]
        ::engine_buffer -load_pins [get_pins [lmap iterm $group { ::engine_pin_name $iterm }]] -buffer_cell sg13g2_buf_4 \
            -location [::engine_middle $group] -buffer_name clk_port_leaf -net_name clk_port_leaf
    }
}
puts "tree: [llength $port_clock_pins] ungated port registers behind $::engine_port_branch in $leaves leaves, off [$band_net getName] until the tree is built"

# Take the clock gates of the acquisition and register-port domains off their
# multiplexers' nets as well, since the builder balanced their branches 0.75 ns
# away from the rest of each domain.
set ::engine_domain_gates {}
foreach name $::engine_test_muxes {
    foreach iterm [[[[$block findInst $name] findITerm X] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$inst findITerm GCLK] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} continue
        # Spare gates stay on the net as sinks, as the register gates do on
        # clk_core. Balanced with the unit gates, their wide trees set the aim,
        # and clk_axi_int took 50 delay buffers instead of 14.
        if {[string match "$::env(SPARE_PREFIX)_*" [$inst getName]]} continue
        lappend ::engine_domain_gates [list [$inst getName] $name]
        $iterm disconnect
    }
}
puts "tree: [llength $::engine_domain_gates] clock gates off the test multiplexers' nets until the tree is built"

# Build trees on each clock gate's output, each test multiplexer's output, the
# port branch and the band net
set nets {}
foreach name [concat $::engine_gates [lmap entry $::engine_domain_gates { lindex $entry 0 }] $::engine_test_muxes] {
    set inst [$block findInst $name]
    set output [expr {[$inst findITerm GCLK] ne "NULL" ? [$inst findITerm GCLK] : [$inst findITerm X]}]
    lappend nets [[$output getNet] getName]
}

# Give each register gate's output a tree of its own too. Left out of the list, a
# gate drove its eight registers unbuffered, with slews up to 4.4 ns (slow), and
# the band's tree went 23 levels deep to balance them.
set register_gates 0
foreach inst [$block getInsts] {
    if {![::engine_register_gate $inst]} continue
    set net [[[$inst findITerm GCLK] getNet] getName]
    if {$net in $nets} continue
    lappend nets $net
    incr register_gates
}
puts "tree: $register_gates register gates"

# Build the trees from the registers up, one run of the builder a level: first
# the nets that drive no clock gate, then those whose gates' trees stand, up to
# the band net and the port branch. The builder balances a gate by the tree that
# stands behind it: in one run it took each register gate as a sink of no delay,
# and their registers came 0.6 to 0.7 ns after the band's own (engine-flat-8).
lappend nets [[[[$block findInst $::engine_port_branch] findITerm X] getNet] getName] [$band_net getName]
set_dont_use $::env(DONT_USE_CELLS)

# Return the buffers and inverters of the tree on a net, down to registers and gates.
proc ::engine_tree_cells {net} {
    set cells {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                lappend cells [$inst getName]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            }
        }
    }
    return $cells
}
set ::engine_level_cells {}

# The layout flow copies the clock network's inverters beside their loads
# (repair_clock_inverters) after this script and before its own tree run. Run that
# here, ahead of the first trees, and leave the later call with nothing to do: on
# trees that stand it copied each tree inverter beside every load it drives, 82
# inverters in place of 18 cells on an image-reader entry gate, and the top's clock
# power rose from 3.2 to 4.8 mW (engine-flat-8).
repair_clock_inverters
rename ::repair_clock_inverters ::engine_repair_clock_inverters
proc ::repair_clock_inverters {args} {
    puts "tree: clock inverters were repaired before the first trees were built"
}
set level 0
while {1} {
    set ready {}
    foreach name $nets {
        set waits 0
        foreach iterm [[$block findNet $name] getITerms] {
            set output [[$iterm getInst] findITerm GCLK]
            if {![$iterm isInputSignal] || $output eq "NULL" || [$output getNet] eq "NULL"} continue
            if {[[$output getNet] getName] in $nets} { set waits 1 }
        }
        if {!$waits} { lappend ready $name }
    }
    if {![llength $ready]} {
        utl::error FLW 975 "The clock nets [lrange $nets 0 5] wait on one another."
    }
    set nets [lmap name $nets { expr {$name in $ready ? [continue] : $name} }]
    incr level
    if {![llength $nets]} break
    set_dont_touch [get_cells $::engine_clock_cells]
    clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $ready
    foreach name $ready {
        lappend ::engine_level_cells {*}[::engine_tree_cells [$block findNet $name]]
    }
    puts "tree: level $level, trees on [llength $ready] nets"
}
set nets $ready

# Keep the trees built so far as they stand through the last run. Left free, the
# builder sized their cells up to 16x to bring the gated registers earlier, and the
# top's clock power rose from 3.2 to 4.0 mW (engine-flat-8). The band's tree then
# takes the balance instead. They are freed again after the tree (tree_finish.tcl).
if {[llength $::engine_level_cells]} { set_dont_touch [get_cells $::engine_level_cells] }
puts "tree: [llength $::engine_level_cells] cells of the trees below kept through the last run"

# Keep the hand-placed cells through the tree builder
set_dont_touch [get_cells $::engine_clock_cells]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $nets]]
puts "tree: trees on [llength $nets] nets, [lrange $nets 0 15] ..."

# Flat engine with every slice copy, one corner and mode

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set slices $::env(FLAT_SLICES)
set out $::env(FLAT_OUT)
file mkdir $out
puts "flat: $mode mode at $corner"

# Stop at the first input that is missing, before any is read.
set inputs [concat $::env(FLAT_LEFS) $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST) \
    $::env(FLAT_TOP_SPEF) $::env(FLAT_SLICE_SPEF) $::env(FLAT_SDC)]
foreach file $inputs {
    if {![file isfile $file]} {
        puts "flat: FAIL, $file is missing"
        exit 1
    }
}

# libraries
foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# netlists
# The slice's own netlist defines mig_slice, so no timing view of the slice is
# read and every copy is timed through its cells.
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design -hier mig_engine
foreach slice $slices {
    if {[llength [get_cells -quiet $slice]] != 1 || [llength [get_pins -quiet $slice/*]] == 0} {
        puts "flat: FAIL, $slice is not a linked slice copy"
        exit 1
    }
}

# parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# Check that every driver with a load has its parasitics. A port that is declared
# but drives nothing (unused address bits) has no net and is only counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set unloaded 0
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
    set name [string trim $line]
    if {$name eq "" || $section eq ""} continue
    if {$section eq "partially unannotated"} {
        lappend unannotated "$name (partly)"
        continue
    }
    set driver [get_ports -quiet $name]
    if {$driver eq ""} { set driver [get_pins -quiet $name] }
    set net [get_nets -quiet -of_objects $driver]
    set loads {}
    if {$net ne ""} {
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {[llength $loads]} {
        lappend unannotated $name
    } else {
        incr unloaded
    }
}
puts "flat: parasitics read for the top and [llength $slices] slice copies, $unloaded unloaded ports without a net"
if {[llength $unannotated]} {
    puts "flat: FAIL, [llength $unannotated] drivers with loads have no parasitics: [lrange $unannotated 0 19]"
    exit 1
}

# Check the nets that cross a slice boundary. The timer counts such a net as
# annotated once either side is read, so each side is looked up in its own file:
# every slice pin in the top's parasitics, and in the slice's unless no cell of
# the slice reads it.
proc spef_connections {file pattern} {
    set names {}
    set found {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
            dict set names *$index $name
        } elseif {[regexp $pattern $line -> first second]} {
            if {[dict exists $names $first]} { set first [dict get $names $first] }
            dict set found $first$second 1
        }
    }
    close $channel
    return $found
}
set top_pins [spef_connections $::env(FLAT_TOP_SPEF) {^\*I (\S+):(\S+) }]
set slice_ports [spef_connections $::env(FLAT_SLICE_SPEF) {^\*P (\S+)() [IOB]}]
set missing {}
set unread {}
foreach slice $slices {
    foreach pin [get_pins $slice/*] {
        set port [get_property $pin name]
        if {![dict exists $top_pins $slice$port]} {
            lappend missing "$slice/$port (top)"
        }
        if {![dict exists $slice_ports $port]} {
            set inside [get_pins -quiet -of_objects [get_nets -quiet $slice/$port] -filter "is_hierarchical == 0"]
            if {[llength $inside]} {
                lappend missing "$slice/$port (slice)"
            } elseif {$port ni $unread} {
                lappend unread $port
            }
        }
    }
}
puts "flat: slice pins in both parasitics, but for [llength $unread] read by no cell of the slice: $unread"
if {[llength $missing]} {
    puts "flat: FAIL, [llength $missing] slice pins lack parasitics on one side: [lrange $missing 0 19]"
    exit 1
}

# constraints, with the tree built
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

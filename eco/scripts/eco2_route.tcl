# ECO 2 route of the touched nets with every other wire held

# One pass adds the new branches of the nets that keep their wire; the next
# routes the nets that are new or routed again, strictly on Metal2 to Metal4.
set work $::env(ECO_WORK)
set pass $::env(ECO_ROUTE_PASS)
set input $::env(ECO_ROUTE_INPUT)
foreach lef $::env(ECO_LEFS) { read_lef $lef }
read_def $input
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
puts "route: pass $pass, read $input"

# touched nets, as the patch listed them
set touched [dict create]
set file [open $work/nets.tsv]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] name before after layers route
    if {($pass eq "kept") == ($route eq "kept")} { dict set touched $name $route }
}
close $file

set held_layers [split $::env(ECO_HELD_LAYERS)]
# wire and via boxes of a net's routed wire
proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $shapes }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set bounds [$via getBBox]
            set x [expr {[$shape xMin] - [$bounds xMin]}]
            set y [expr {[$shape yMin] - [$bounds yMin]}]
            foreach box [$via getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                    [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
            }
        } else {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}
proc held_shapes {net} {
    return [lsort [lmap shape [wire_shapes $net] { expr {[lindex $shape 0] in $::held_layers ? $shape : [continue]} }]]
}
# A net that keeps its wire and gains no pin is held with the rest.
set changed_pins [dict create]
set file [open $work/pins.tsv]
while {[gets $file line] >= 0} {
    lassign [split $line \t] name kind pin
    if {$kind eq "new"} { dict lappend changed_pins $name $pin }
}
close $file
dict for {name route} $touched {
    if {$route eq "kept" && ![dict exists $changed_pins $name]} {
        puts "route: $name keeps its wire and no pin changed, so it is held"
        dict unset touched $name
    }
}

# Hold every other net: its wire becomes fixed special wire, which the router
# neither moves nor routes.
set clock_shapes {}
proc hold_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set shapes [wire_shapes $net]
    if {[$net getSigType] eq "CLOCK"} { lappend ::clock_shapes {*}$shapes }
    odb::dbWire_destroy $wire
    set swire [odb::dbSWire_create $net FIXED]
    foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        odb::dbSBox_create $swire [$::tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
    }
    return 1
}
set held 0
set start [clock seconds]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    incr held [hold_wire $net]
    $net setSpecial
}
puts "route: $held nets held as fixed wire in [expr {[clock seconds] - $start}] s"

# Let the router add each new branch to the wire that a net kept: within an
# incremental session, every pin of a touched net is taken off and put back,
# so the session sees each such net as edited, and the detailed route goes on
# from its wire.
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
global_route -start_incremental -allow_congestion
set routed {}
dict for {name route} $touched {
    set net [$block findNet $name]
    lappend routed $net
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
}
global_route -end_incremental

# For the nets that keep their wire, block Via4 and Metal5 around the
# branches, but where their own Via4s and Metal5 wires stand, so that no new
# wire can reach a held layer. Each blockage clears those shapes by 1 um.
set blockages {}
if {1} {
    set x_min ""
    foreach net $routed {
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            if {$x_min eq ""} {
                lassign [list $x $y $x $y] x_min y_min x_max y_max
            }
            set x_min [expr {min($x_min, $x)}]
            set y_min [expr {min($y_min, $y)}]
            set x_max [expr {max($x_max, $x)}]
            set y_max [expr {max($y_max, $y)}]
        }
    }
    set margin [ord::microns_to_dbu 100]
    set clear [ord::microns_to_dbu 1]
    set x_min [expr {$x_min - $margin}]
    set y_min [expr {$y_min - $margin}]
    set x_max [expr {$x_max + $margin}]
    set y_max [expr {$y_max + $margin}]
    set holes [dict create Via4 {} Metal5 {}]
    set file [open $work/held.tsv]
    while {[gets $file line] >= 0} {
        lassign [split $line \t] name layer x1 y1 x2 y2
        if {$layer in {Via4 Metal5}} {
            dict lappend holes $layer [list [expr {$x1 - $clear}] [expr {$y1 - $clear}] [expr {$x2 + $clear}] [expr {$y2 + $clear}]]
        }
    }
    close $file
    # Keep the wire of new nets a track off the held clock wires on Metal2 to
    # Metal4, so that it adds no coupling to a clock tree's latency. The nets
    # that keep their wire are left out, as the blockage would move them.
    set clearance [ord::microns_to_dbu $::env(ECO_CLOCK_CLEARANCE)]
    set kept_clear 0
    foreach shape [expr {$pass eq "kept" ? {} : $clock_shapes}] {
        lassign $shape layer x1 y1 x2 y2
        if {$layer ni {Metal2 Metal3 Metal4}} continue
        if {$x2 < $x_min || $x1 > $x_max || $y2 < $y_min || $y1 > $y_max} continue
        lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
            [expr {$x1 - $clearance}] [expr {$y1 - $clearance}] [expr {$x2 + $clearance}] [expr {$y2 + $clearance}]]
        incr kept_clear
    }
    puts "route: $kept_clear clock wire shapes kept [ord::dbu_to_microns $clearance] um clear of new wire"

    foreach layer [expr {$pass eq "kept" ? {Via4 Metal5} : {}}] {
        set layer_holes [dict get $holes $layer]
        set edges [list $y_min $y_max]
        foreach hole $layer_holes {
            lassign $hole hx1 hy1 hx2 hy2
            if {$hy1 > $y_min && $hy1 < $y_max} { lappend edges $hy1 }
            if {$hy2 > $y_min && $hy2 < $y_max} { lappend edges $hy2 }
        }
        set edges [lsort -integer -unique $edges]
        set blocks 0
        foreach y1 [lrange $edges 0 end-1] y2 [lrange $edges 1 end] {
            set open {}
            foreach hole $layer_holes {
                lassign $hole hx1 hy1 hx2 hy2
                if {$hy1 < $y2 && $hy2 > $y1} { lappend open [list [expr {max($hx1, $x_min)}] [expr {min($hx2, $x_max)}]] }
            }
            set x $x_min
            foreach interval [lsort -integer -index 0 $open] {
                lassign $interval ox1 ox2
                if {$ox1 > $x} {
                    lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] $x $y1 $ox1 $y2]
                    incr blocks
                }
                set x [expr {max($x, $ox2)}]
            }
            if {$x < $x_max} {
                lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] $x $y1 $x_max $y2]
                incr blocks
            }
        }
        puts "route: $layer blocked in $blocks rectangles over [ord::dbu_to_microns [expr {$x_max - $x_min}]] x [ord::dbu_to_microns [expr {$y_max - $y_min}]] um, [llength $layer_holes] shapes left open by 1 um"
    }
}

# A top layer of Metal4 would have the router draw a net with wire above it
# anew, so for the nets that keep their wire the blockages keep the new wire
# below the held layers instead.
set top [expr {$pass eq "kept" ? "TopMetal2" : "Metal4"}]
# A spare whose pin other nets' held wire shuts in is noted for the patch,
# which then takes the next nearest spare of its kind.
if {[catch {detailed_route -output_drc $work/route_${pass}_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer $top \
        -droute_end_iter 64 -verbose 1} message]} {
    if {[regexp {No access point for ([^ ]+)/[^ /]+ } $message -> cell]} {
        set file [open $work/shut_in.txt a]
        puts $file $cell
        close $file
        utl::error ECO 302 "Pin of $cell shut in by held wire; noted in $work/shut_in.txt."
    }
    error $message
}
check_wiring -verbose

# The blockages overlap the held wire of other nets, which the router counts
# as violations; take them out and count again.
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
detailed_route -check_only -output_drc $work/route_${pass}_check.rpt

# The held-layer wire of every net that kept it must stand as it was, and
# no other touched net may reach a held layer.
set held_before [dict create]
set file [open $work/held.tsv]
while {[gets $file line] >= 0} {
    lassign [split $line \t] name layer x1 y1 x2 y2
    if {$layer ni $held_layers} continue
    dict lappend held_before $name [list $layer $x1 $y1 $x2 $y2]
}
close $file
set changed 0
dict for {name route} $touched {
    set after [held_shapes [$block findNet $name]]
    set before [expr {[dict exists $held_before $name] ? [lsort [dict get $held_before $name]] : {}}]
    if {$after ne $before} {
        puts "route: $name changed on held layers, [llength $before] shapes before, [llength $after] after"
        foreach shape $before { if {$shape ni $after} { puts "route:   lost $shape" } }
        foreach shape $after { if {$shape ni $before} { puts "route:   new $shape" } }
        incr changed
    }
}
puts "route: $changed touched nets changed on held layers"

# Drop the held wire, which the splice takes from the patched design, and
# write the routes of the touched nets.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}
write_def $work/2_route_$pass.def
puts "route: wrote $work/2_route_$pass.def"
if {$changed} { utl::error ECO 301 "$changed nets changed on held layers." }

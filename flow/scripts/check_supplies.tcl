# Supply connection check

# Connect new cells, then stop on any supply pin off its net and on any part of a
# supply grid that does not reach the pins.
global_connect
set block [ord::get_db_block]
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open]} {
    puts [join [lrange $open 0 19] \n]
    utl::error FLW 940 "[llength $open] supply pins are not on a supply net."
}

# before placement the grid is checked as drawn
set stage -floorplanning
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
        set stage {}
        break
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        check_power_grid -net [$net getName] {*}$stage
    }
}
puts "supplies: every supply pin is on its net and every grid is connected"

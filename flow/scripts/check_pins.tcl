# Placed pin check

# Load the placed database unless a block is already open
if {[ord::get_db_block] eq "NULL"} {
    read_db $::env(PLACED_DESIGN)
}

source [file join [file dirname [info script]] pin_plan.tcl]
set plan $::env(PIN_PLAN)
lassign [pin_plan_faults $plan] planned faults

# Signal ports of the block
set signal_pins 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_pins }
}

foreach fault $faults {
    puts "floorplan: $fault"
}
set pass [expr {$planned > 0 && $planned == $signal_pins && ![llength $faults]}]
puts [format "floorplan: %-4s %-26s %s" [expr {$pass ? "pass" : "FAIL"}] "pin plan" \
    "$planned of $signal_pins pins planned in [file tail $plan], [llength $faults] not as planned"]
if {!$pass} {
    puts "floorplan: 1 check fails: pin plan"
    exit 1
}
puts "floorplan: every check passes"

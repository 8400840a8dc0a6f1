# Pin slews of one session

source [file dirname [info script]]/load.tcl

# list every pin's limit check
set out $::env(SLEW_OUT)
report_check_types -max_slew -max_count 100000000 -digits 6 > $out.checks
puts "slews: checks in $out.checks"

# list every pin's slew and kind
set file [open $out.pins w]
set count 0
foreach pin [get_pins -hierarchical *] {
    puts $file [join [list [get_full_name $pin] [get_property $pin direction] \
        [get_property $pin is_clock] [get_property $pin slew_max]] \t]
    incr count
}
close $file
puts "slews: $count pins in $out.pins"

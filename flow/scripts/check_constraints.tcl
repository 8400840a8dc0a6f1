# Constraint match check

# Read the constraints again and stop on any pattern that matches nothing or any
# command left empty. The flow's own copy of the SDC is canonical and hides both.
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::redirectStringEnd]
set empty [regexp -all -line {not found|does nothing|matches nothing|is empty} $messages]
if {$empty} {
    puts $messages
    utl::error FLW 921 "$::env(SDC_FILE): $empty constraints match nothing."
}
puts "constraints: every pattern in [file tail $::env(SDC_FILE)] matches"

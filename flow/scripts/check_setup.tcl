# Timing setup check

# Stop on unconstrained endpoints, unclocked registers, missing port delays or loops.
utl::redirectStringBegin
set clean [check_setup -verbose]
set findings [utl::redirectStringEnd]
if {!$clean || [string trim $findings] ne ""} {
    puts $findings
    utl::error FLW 920 "check_setup found constraint gaps."
}
puts "check_setup: clean"

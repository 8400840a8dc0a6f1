# ECO 2 database from the spliced routes

set work $::env(ECO_WORK)
foreach lef $::env(ECO_LEFS) { read_lef $lef }
read_def $work/2_route.def
puts "finish: read $work/2_route.def"

# Check the joints of every wire by metal alone, and the antenna rules.
set faults [check_wiring -verbose]
if {$faults} { utl::error ECO 401 "$faults wiring faults in the spliced routes." }
check_antennas -report_file $work/antenna.rpt

write_db $work/3_eco.odb
puts "finish: wrote $work/3_eco.odb"

# Slice abstract, one corner a session

set corner $::env(ABSTRACT_CORNER)
set out $::env(ABSTRACT_DIR)
file mkdir $out

# Load the placed slice with this corner's views alone
puts "abstract: reading $::env(ABSTRACT_DB) for the $corner corner"
read_db $::env(ABSTRACT_DB)
foreach lib $::env(ABSTRACT_LIBS) {
    read_liberty $lib
}

# The slice's own constraints set no driving cell on the clock port, which would
# otherwise enter every arc of the view.
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the view without the source latency, which the top's tree supplies
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name mig_slice_$corner -cell_name mig_slice $out/mig_slice_$corner.lib
puts "abstract: wrote $out/mig_slice_$corner.lib"

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/mig_slice.lef
    puts "abstract: wrote $out/mig_slice.lef"
}

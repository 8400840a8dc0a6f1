# Slice timing view, one corner a session

set corner $::env(VIEW_CORNER)
set out $::env(VIEWS_DIR)

# Load the final slice with this corner's libraries and parasitics alone.
puts "views: reading $::env(VIEWS_DB) for the $corner corner"
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEW_SPEF)

# Port budgets follow the built tree.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# constraints as read after the tree, once
if {$corner eq "slow"} {
    write_sdc $out/mig_slice.sdc
    puts "views: wrote $out/mig_slice.sdc"
}

# Write the view without the source latency, which the top's tree supplies.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name mig_slice_$corner -cell_name mig_slice $out/mig_slice_$corner.lib
puts "views: wrote $out/mig_slice_$corner.lib"

# Constraints of a level (VIEWS_NAME, the slice by default), one mode a session

set mode $::env(VIEW_MODE)
set out $::env(VIEWS_DIR)
set name [expr {[info exists ::env(VIEWS_NAME)] ? $::env(VIEWS_NAME) : "mig_slice"}]

# load the final layout at the slow corner
puts "views: reading $::env(VIEWS_DB) for the $mode constraints"
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEW_SPEF)

# Read the mode's constraints as sign-off does, with the tree built, so that the
# port budgets are written against a fixed reference pin.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
puts "views: clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"
report_worst_slack -max
report_worst_slack -min

write_sdc $out/${name}_$mode.sdc
puts "views: wrote $out/${name}_$mode.sdc"

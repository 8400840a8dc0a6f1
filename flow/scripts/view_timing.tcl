# Timing view of a level (VIEWS_NAME, the slice by default), one corner a session

set corner $::env(VIEW_CORNER)
set out $::env(VIEWS_DIR)
set name [expr {[info exists ::env(VIEWS_NAME)] ? $::env(VIEWS_NAME) : "mig_slice"}]

# Load the final layout with this corner's libraries and parasitics alone.
puts "views: reading $::env(VIEWS_DB) for the $corner corner"
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEW_SPEF)

# Port budgets follow the built tree.
set ::clock_tree_built 1
if {[info exists ::env(VIEW_SDC_DROP)]} {
    # Drop the lines that name VIEW_SDC_DROP (the clock ports' driving cell,
    # whose delay would otherwise enter every arc of the view).
    set file [open $::env(VIEW_SDC)]
    set lines [split [read $file] \n]
    close $file
    set kept [lsearch -all -inline -not -regexp $lines $::env(VIEW_SDC_DROP)]
    set work [expr {[info exists ::env(VIEW_WORK)] ? $::env(VIEW_WORK) : $out}]
    file mkdir $work
    set copy $work/${name}_${corner}_view.sdc
    set file [open $copy w]
    puts $file [join $kept \n]
    close $file
    puts "views: [expr {[llength $lines] - [llength $kept]}] lines of $::env(VIEW_SDC) left out"
    read_sdc $copy
} else {
    read_sdc $::env(VIEW_SDC)
}
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Write the view without the source latency, which the top's tree supplies.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_$corner -cell_name $name $out/${name}_$corner.lib
puts "views: wrote $out/${name}_$corner.lib"

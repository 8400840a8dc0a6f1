# Slice abstract, netlist and parasitics

set out $::env(VIEWS_DIR)
file mkdir $out
puts "views: reading $::env(VIEWS_DB)"
read_db $::env(VIEWS_DB)

# abstract
write_abstract_lef -bloat_occupied_layers $out/mig_slice.lef
puts "views: wrote $out/mig_slice.lef"

# netlist, without fill cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isFiller]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $out/mig_slice.v
puts "views: wrote $out/mig_slice.v"

# The kit's extraction rules are nominal. The slow and fast files take the spread of
# its other rule sets on capacitance, 12% up and down, as sign-off does.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $out/mig_slice_typ.spef
set nominal [read [open $out/mig_slice_typ.spef]]
foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub -line {^\*C_UNIT 1 } $nominal "*C_UNIT $scale " text]} {
        utl::error FLW 960 "No capacitance unit of 1 in $out/mig_slice_typ.spef."
    }
    set file [open $out/mig_slice_$corner.spef w]
    puts -nonewline $file $text
    close $file
}
puts "views: wrote the slow, typ and fast parasitics"

# Abstract, netlist and parasitics of a level (VIEWS_NAME, the slice by default)

set out $::env(VIEWS_DIR)
set name [expr {[info exists ::env(VIEWS_NAME)] ? $::env(VIEWS_NAME) : "mig_slice"}]
file mkdir $out
puts "views: reading $::env(VIEWS_DB)"
read_db $::env(VIEWS_DB)

# abstract
write_abstract_lef -bloat_occupied_layers $out/$name.lef
puts "views: wrote $out/$name.lef"

# netlist, without fill cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isFiller]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $out/$name.v
puts "views: wrote $out/$name.v"

# The kit's extraction rules are nominal. The slow and fast files take the spread of
# its other rule sets on capacitance, 12% up and down, as sign-off does.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $out/${name}_typ.spef
set nominal [read [open $out/${name}_typ.spef]]
foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub -line {^\*C_UNIT 1 } $nominal "*C_UNIT $scale " text]} {
        utl::error FLW 960 "No capacitance unit of 1 in $out/${name}_typ.spef."
    }
    set file [open $out/${name}_$corner.spef w]
    puts -nonewline $file $text
    close $file
}
puts "views: wrote the slow, typ and fast parasitics"

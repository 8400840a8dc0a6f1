# Engine netlist and parasitics from the routed layout

set out $::env(EXTRACT_DIR)
file mkdir $out/layout $out/parasitics

# read the layout
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
puts "extract: reading $::env(EXTRACT_DEF)"
read_def $::env(EXTRACT_DEF)

# netlist, without fill cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isFiller]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $out/layout/final.v
puts "extract: wrote $out/layout/final.v"

# parasitics
# The PDK's rules are nominal. The slow and fast files scale the capacitance by
# 1.12 and 0.88, the spread that sign-off applies and the slice views use.
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
set nominal_file $out/parasitics/$::env(EXTRACT_CORNER_typ).spef
write_spef $nominal_file
set nominal [read [open $nominal_file]]
foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub -line {^\*C_UNIT 1 } $nominal "*C_UNIT $scale " text]} {
        utl::error FLW 961 "No capacitance unit of 1 in $nominal_file."
    }
    set file [open $out/parasitics/$::env(EXTRACT_CORNER_$corner).spef w]
    puts -nonewline $file $text
    close $file
}
puts "extract: wrote the slow, typ and fast parasitics in $out/parasitics"

# Slice synthesis

set top      $::env(SYNTH_TOP)
set out      $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set macros   $::env(SYNTH_MACROS)
file mkdir $out

set_thread_count $::env(NUM_CORES)

# libraries, slow corner, cells ahead of macros
puts "synth: reading libraries"
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $platform/lef/$macro.lef
}

# Scan flops come in at the floorplan, and every flop must have a scan twin.
set_dont_use [concat $::env(DONT_USE_CELLS) {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dfrbpq_2}]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_port_buffer sg13g2_buf_1

# Keep registers as written, so that the register names and count stay those of the RTL.
set_register_policy keep
set_keep_registers

# Gate the clock of every register group that holds, one gate for each enable of at
# least SYNTH_GATE_MIN_BITS bits. The gate's test enable is tied low here and joined
# to scan_en by the scan swap at the floorplan.
if {$::env(SYNTH_GATE_MIN_BITS) > 0} {
    set_clock_gating -cells $::env(SYNTH_GATE_CELL) -min_bits $::env(SYNTH_GATE_MIN_BITS)
}

# design
if {[info exists ::env(SYNTH_RESETS)] && $::env(SYNTH_RESETS) ne ""} {
    set_reset_inputs $::env(SYNTH_RESETS)
}
puts "synth: reading [llength $::env(SYNTH_RTL)] source files"
read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# build
puts "synth: building $top"
synthesize
report_results

# results
write_netlist $out/$top.v
report_design_area > $out/area.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate -path_count 20 > $out/estimate.rpt
report_checks -path_count 20 -group_path_count 20 > $out/paths.rpt
report_results > $out/results.rpt
puts "synth: wrote $out/$top.v"

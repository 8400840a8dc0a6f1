# Routed timing repair

# Repair setup, hold, slew and capacitance on extracted wires, then route and extract
# again (laypnr's repair_routed_timing). Setup keeps ROUTED_SETUP_MARGIN in hand
# (0.4 ns unless the level sets it), because the 12% more wire capacitance that
# sign-off gives the slow corner cost up to 0.32 ns on the long paths across the
# SRAM column. Hold keeps ROUTED_HOLD_MARGIN (0.05 ns unless the level sets it).
set_dont_use $::env(DONT_USE_CELLS)

# Sign-off's slow corner reads about 11% more capacitance on a net than this
# extraction (301.5 fF against 269.9 fF on one long register-port net of the
# top), and the repair below acts only on limits that its own figures break.
# Where ROUTED_CAP_LIMITS is 1, the kit's limits are tightened by CAP_MARGIN
# percent for this session: 300 fF on every standard-cell output (the library's
# default_max_capacitance) and 64 fF on the SRAMs' A_DOUT pins. The slice leaves
# it off: there the tightened limits set off twenty rounds of repair that cost
# 0.4 ns of setup and left a 600 um net of a small gate over its slew limit.
if {[info exists ::env(ROUTED_CAP_LIMITS)] && $::env(ROUTED_CAP_LIMITS)} {
    set keep [expr {1.0 - $::env(CAP_MARGIN) / 100.0}]
    set_max_capacitance [expr {0.300 * $keep}] [current_design]
    set sram_outputs [get_pins -quiet */A_DOUT*]
    if {[llength $sram_outputs]} {
        set_max_capacitance [expr {0.064 * $keep}] $sram_outputs
    }
    puts "routed repair: capacitance limits tightened by $::env(CAP_MARGIN)%"
}
# Capacitance and slew keep CAP_MARGIN and SLEW_MARGIN percent in hand, since the
# slow corner's extraction at sign-off reads about 11% more than the flow's.
set setup_margin [expr {[info exists ::env(ROUTED_SETUP_MARGIN)] ? $::env(ROUTED_SETUP_MARGIN) : 0.4}]
set hold_margin [expr {[info exists ::env(ROUTED_HOLD_MARGIN)] ? $::env(ROUTED_HOLD_MARGIN) : 0.05}]
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -design_args [list -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)]
report_worst_slack -max
report_worst_slack -min

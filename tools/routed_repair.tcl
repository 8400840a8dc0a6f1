# Routed timing repair

# Repair setup, hold, slew and capacitance on extracted wires, then route and extract
# again (laypnr's repair_routed_timing). Setup keeps 0.4 ns in hand, because the 12%
# more wire capacitance that sign-off gives the slow corner cost up to 0.32 ns on
# the long paths across the SRAM column.
set_dont_use $::env(DONT_USE_CELLS)
repair_routed_timing -setup_margin 0.4 -hold_margin 0.05 \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
report_worst_slack -max
report_worst_slack -min

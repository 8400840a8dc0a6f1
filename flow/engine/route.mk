# Routing settings

# Repair keeps 15% of each capacitance limit and 10% of each slew limit in hand:
# the slow corner's extraction at sign-off reads about 11% more than the flow's
# estimates and extraction, and a delay cell ahead of an SRAM input came out
# 1.6% over the SRAM's slew limit at the fast corner.
export CAP_MARGIN  = 15
export SLEW_MARGIN = 10
# The repair on extracted wires holds the capacitance limits with that margin
# too (tools/routed_repair.tcl): a register-port net to the north edge came out
# at 301.5 fF against 300 at sign-off without it.
export ROUTED_CAP_LIMITS = 1

export PRE_GLOBAL_ROUTE_TCL  = $(ENGINE_FLOW)/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(ENGINE_FLOW)/global_routed.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# Setup, hold, slew and capacitance are repaired once more on extracted wires,
# in scan shift too.
export ENGINE_SHIFT_SDC = $(PROJECT_ROOT)/constraints/engine_shift.sdc
export POST_DETAIL_ROUTE_TCL = $(ENGINE_FLOW)/routed.tcl

# Decap cells beside some cells break rule M1.b of the kit's deck.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

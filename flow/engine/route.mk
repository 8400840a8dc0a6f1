# Routing settings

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

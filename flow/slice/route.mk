# Routing settings

# global route, with antenna repair, then reports
export POST_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/global_routed.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Detailed routes can go far round the SRAM column where global routes crossed it,
# so timing and limits are repaired once more on extracted wires.
export POST_DETAIL_ROUTE_TCL = $(ROUTED_REPAIR_TCL)

# Decap cells beside some cells break rule M1.b of the kit's deck, so the rows are
# filled with plain fill cells alone.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

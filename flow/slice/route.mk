# Routing settings

# Repair keeps 15% of each capacitance limit and 10% of each slew limit in hand:
# the slow corner's extraction at sign-off reads about 11% more than the flow's
# estimates and extraction, and a delay cell ahead of an SRAM input came out
# 1.6% over the SRAM's slew limit at the fast corner.
export CAP_MARGIN  = 15
export SLEW_MARGIN = 10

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

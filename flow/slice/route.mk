# Routing settings

# Estimates and extraction take sign-off's wire values (flow/scripts/layer_rc.tcl,
# measured in run rc-correlation-1): per-layer values fitted to sign-off's
# nominal extraction, scaled by 1.12 at the slow corner and 0.88 at the fast one as
# sign-off scales them, and vias at the LEF's 20 ohm, which the extraction of the
# repair on routed wires reads too. The platform's setRC.tcl had vias at 2 ohm, no
# TopMetal1, and the same values at both corners.
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/scripts/layer_rc.tcl

# The repair on extracted wires (tools/routed_repair.tcl) extracts one nominal
# model for both corners, and the router cannot scale it by corner, so its
# capacitance at the slow corner stays short of sign-off's by the factor 1.12 over
# the two extractors' own spread: on the nets over 50 fF of slice-route-7 (those
# that can near the SRAM outputs' 64 fF limit) sign-off's slow corner reads up to
# 1.149 times the flow's extraction (1 - 1/1.149 = 13.0%, run rc-correlation-1).
# CAP_MARGIN keeps that in hand. Slews follow the capacitance: on the pins whose
# slew at sign-off's slow corner is over half their limit, sign-off reads up to
# 1.125 times the flow's slew (1 - 1/1.125 = 11.1%, run slew-correlation-1), and
# SLEW_MARGIN keeps 12% in hand for that. At the fast corner the flow reads the
# larger slew on every such pin.
export CAP_MARGIN  = 13
export SLEW_MARGIN = 12

# Setup kept in hand by the repair on extracted wires. With register-level clock
# gates, the bank write data registers lost their enable multiplexers beside them,
# and a small gate in the datapath drove the 100 fF wire to the bank channel: the
# flow read +0.432 ns and sign-off +0.299 ns with 0.4 in hand (run gating-1).
export ROUTED_SETUP_MARGIN = 0.6

# global route, with antenna repair, then reports
export POST_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/global_routed.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Detailed routes can go far round the SRAM column where global routes crossed it,
# so timing and limits are repaired once more on extracted wires, in scan shift too.
export SLICE_SHIFT_SDC = $(PROJECT_ROOT)/constraints/slice_shift.sdc
export POST_DETAIL_ROUTE_TCL = $(SLICE_FLOW)/routed.tcl

# Decap cells beside some cells break rule M1.b of the kit's deck, so the rows are
# filled with plain fill cells alone.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

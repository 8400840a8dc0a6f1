# Routing settings

# Estimates and extraction take sign-off's wire values (flow/scripts/layer_rc.tcl,
# with the top's own table, measured in run rc-correlation-1): per-layer
# values fitted to sign-off's nominal extraction, scaled by 1.12 at the slow corner
# and 0.88 at the fast one as sign-off scales them, and vias at the LEF's 20 ohm,
# which the extraction of the repair on routed wires reads too. The platform's
# setRC.tcl had vias at 2 ohm, no TopMetal1 or TopMetal2, and the same values at
# both corners.
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/scripts/layer_rc.tcl

# The repair on extracted wires extracts one nominal model for both corners, and
# the router cannot scale it by corner, so at the slow corner sign-off reads the
# factor 1.12 over the two extractors' own spread: on the top's nets over 200 fF
# of engine-route-8 (those that can near the 300 fF limit) up to 1.144 times the
# flow's figure (1 - 1/1.144 = 12.6%). CAP_MARGIN keeps that in hand. On the top's
# pins whose slew at sign-off's slow corner is over half their limit, sign-off reads
# up to 1.128 times the flow's slew (1 - 1/1.128 = 11.4%, run slew-correlation-1),
# and SLEW_MARGIN keeps 12% in hand for that. At the fast corner the flow reads the
# larger slew.
export CAP_MARGIN  = 13
export SLEW_MARGIN = 12
# The repair on extracted wires acts only on limits that its own figures break,
# so it holds the capacitance limits less CAP_MARGIN (tools/routed_repair.tcl):
# without it, a net that the flow's nominal extraction puts at 269.9 fF is
# 1.12 x 269.9 = 302 fF at sign-off's slow corner (a register-port net to the
# north edge came out at 301.5 fF against 300).
export ROUTED_CAP_LIMITS = 1

# Setup kept in hand by the repair on extracted wires. The register port's inputs
# cross the north channel on long wires with hold delay cells, and sign-off read
# them 0.39 ns below the flow in the first gated layout (+0.518 against +0.125 ns,
# run gating-1), so the top keeps as much in hand as the slice.
export ROUTED_SETUP_MARGIN = 0.6

# Hold kept in hand by the same repair. In scan shift, the acquisition FIFO's
# synchronizer first stages take a flop of the core clock straight through their
# D pin, and sign-off read +0.023 ns at the fast corner where the repair had
# kept 0.05 (run gating-1).
export ROUTED_HOLD_MARGIN = 0.1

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

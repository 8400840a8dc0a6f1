# Engine layout settings

export DESIGN_NAME     = mig_engine
export DESIGN_NICKNAME = engine
export PLATFORM        = ihp-sg13g2

ENGINE_FLOW  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(ENGINE_FLOW)/../..)
export ENGINE_FLOW
export FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/engine/synth/mig_engine.v
export SDC_FILE         = $(PROJECT_ROOT)/constraints/engine_func.sdc
export ENGINE_SCAN_FREE = 1
export NUM_CORES       ?= 4

# slice views and corners
export ENGINE_SLICE_VIEWS ?= $(PROJECT_ROOT)/build/slice/views
export ENGINE_SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(ENGINE_SLICE_VIEWS)/mig_slice.lef
export ADDITIONAL_GDS  = $(PLATFORM_DIR)/gds/$(ENGINE_SRAM).gds $(ENGINE_SLICE_VIEWS)/mig_slice.gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(ENGINE_SLICE_VIEWS)/mig_slice_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(ENGINE_SLICE_VIEWS)/mig_slice_fast.lib
export LIB_FILES      = $(SLOW_LIB_FILES)

# outline (doc: Floorplan, Engine)
# The slice's size comes from its abstract. The side is the larger of two slices
# and the band high, with the north and south channels, and two slices and their
# channel across, with a margin for the core edge and the halo. It is rounded up to
# 3.36 um (7 tracks across, 8 up), so that every slice corner falls on the tracks
# of Metal1 to Metal5.
SLICE_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(ADDITIONAL_LEFS) 2>/dev/null)
export ENGINE_SLICE_WIDTH  = $(or $(word 1,$(SLICE_SIZE)),1304.16)
export ENGINE_SLICE_HEIGHT = $(or $(word 2,$(SLICE_SIZE)),1213.38)
export ENGINE_BAND    = 300
export ENGINE_CHANNEL = 49.92
export ENGINE_EDGE    = 49.98
export ENGINE_MARGIN  = 9.60
export ENGINE_SIDE := $(shell awk 'BEGIN { \
    high = 2 * $(ENGINE_SLICE_HEIGHT) + $(ENGINE_BAND) + 2 * $(ENGINE_EDGE); \
    wide = 2 * $(ENGINE_SLICE_WIDTH) + $(ENGINE_CHANNEL) + 2 * $(ENGINE_MARGIN); \
    s = high > wide ? high : wide; n = int(s / 3.36); if (n * 3.36 < s - 1e-6) n++; printf "%.2f", n * 3.36 }')
export DIE_AREA  = 0 0 $(ENGINE_SIDE) $(ENGINE_SIDE)
export CORE_AREA = 4.80 3.78 $(shell awk 'BEGIN { printf "%.2f %.2f", $(ENGINE_SIDE) - 4.80, $(ENGINE_SIDE) - 3.78 }')
export MAKE_TRACKS   = $(ENGINE_FLOW)/tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2

# cells
# Keep the smallest buffer out of the top's repairs. It drove the register port's
# 1,300 um channel wires in chains of up to four, with slews of 1.6 ns at sign-off's
# slow corner, where the flow read those paths 0.4 ns better (run gating-1).
export DONT_USE_CELLS += sg13g2_buf_1

# slices
export MACRO_PLACE_HALO    = 4.80 3.78
export MACRO_PLACEMENT_TCL = $(ENGINE_FLOW)/macros.tcl
export TAPCELL_TCL         = $(ENGINE_FLOW)/tapcell.tcl

# pins by edge, as the plan gives them
# The plan's pins are placed after the first global placement, which is skipped once
# every pin is placed. That placement reads the pin regions of IO_CONSTRAINTS, which
# are kept as release 1.1 had them so that its cells and scan chains are kept too.
export PIN_PLAN = $(ENGINE_FLOW)/pin_plan.tsv
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/planned_pins.tcl
export IO_PLACER_V = Metal2 Metal4
export IO_PLACER_H = Metal3 Metal5
export IO_CONSTRAINTS  = $(ENGINE_FLOW)/pins.tcl
# One track apart, so that the 109 north pins fit over the channel on Metal2 and
# Metal4
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

# power grid
export PDN_TCL = $(ENGINE_FLOW)/pdn.tcl

# scan flops after the floorplan, chains after the first global placement
# Chains 16 to 19 are the top's own, the slices' chains pass through 0 to 15.
export POST_FLOORPLAN_TCL = $(ENGINE_FLOW)/floorplan.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ENGINE_FLOW)/scan.tcl
export ENGINE_SCAN_CHAINS = 16 acq 17 axi 18 core 19 core
export SCAN_STRIP_WIDTH = 60

# placement
export PLACE_DENSITY ?= 0.55
export GPL_TIMING_DRIVEN ?= 1
export GPL_ROUTABILITY_DRIVEN ?= 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(ENGINE_FLOW)/regions.tcl

# spare cells, put in after global placement (specification, Spare cells)
# The first clusters go to the register file, the sequencer and the crossbar.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/spares.tcl
export SPARE_PREFIX   = spare
export SPARE_CLUSTERS = 53
export SPARE_MIX      = sg13g2_sdfrbpq_1 1 sg13g2_a22oi_1 1 sg13g2_o21ai_1 1 sg13g2_nand2_1 1 \
                        sg13g2_nor2_1 1 sg13g2_mux2_1 1 sg13g2_inv_1 1 sg13g2_inv_4 1 \
                        sg13g2_buf_2 1 sg13g2_buf_4 1 sg13g2_dlygate4sd1_1 1
export SPARE_TIE_CELL   = sg13g2_tielo
export SPARE_TIE_FANOUT = 8
export SPARE_TIE_HIGH   = sg13g2_tiehi
export SPARE_GATE_CELL   = sg13g2_slgcp_1
export SPARE_GATE_FANOUT = 8
export SPARE_REACH      = 150
export SPARE_MARGIN     = 20
# The register file and the FIFO run at a half and a third of the core clock,
# so their spare flops may lie farther off: every register still has a spare
# flop of some domain within SPARE_REACH.
export SPARE_DOMAIN_REACH = u_acq_clock_mux.u_mux 300 u_axi_clock_mux.u_mux 300
export SPARE_SITE_PITCH = 20
export SPARE_FLOPS_ALONE = 1
export SPARE_ANCHORS    = u_axi_regs u_sequencer u_crossbar

# Clock tree and routing settings stand in files of their own, so that a change
# restarts the flow at the tree or at global routing.
include $(ENGINE_FLOW)/tree.mk $(ENGINE_FLOW)/route.mk

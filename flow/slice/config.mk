# Slice layout settings

export DESIGN_NAME     = mig_slice
export DESIGN_NICKNAME = slice
export PLATFORM        = ihp-sg13g2

SLICE_FLOW   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(SLICE_FLOW)/../..)
export FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/slice/synth/mig_slice.v
export SDC_FILE        = $(PROJECT_ROOT)/constraints/slice_func.sdc
export SLICE_SCAN_FREE = 1
export NUM_CORES      ?= 4

# SRAMs and corners
export SLICE_SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export SLICE_BANKS ?= A0:g_bank[2]. A1:g_bank[3]. W0:g_bank[0]. W1:g_bank[1].
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SLICE_SRAM).lef
export ADDITIONAL_GDS  = $(PLATFORM_DIR)/gds/$(SLICE_SRAM).gds
# The platform's copies of the SRAM views give the read data's capacitance limit as
# 6.4e-14 pF, which no wire meets, so repair buffered every read data pin. The
# kit's own views give 0.064 pF and are otherwise the same.
PDK_ROOT ?= /opt/pdk
export SLICE_SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SLICE_SRAM_LIBS)/$(SLICE_SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SLICE_SRAM_LIBS)/$(SLICE_SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(SLICE_SRAM_LIBS)/$(SLICE_SRAM)_typ_1p20V_25C.lib
export LIB_FILES      = $(SLOW_LIB_FILES)

# outline: 143 x 9.12 um by 321 x 3.78 um, derived in the floorplan guide
export SLICE_WIDTH  ?= 1304.16
export SLICE_HEIGHT ?= 1213.38
export SLICE_MARGIN_X = 4.80
export SLICE_MARGIN_Y = 7.56
export DIE_AREA  = 0 0 $(SLICE_WIDTH) $(SLICE_HEIGHT)
export CORE_AREA = $(SLICE_MARGIN_X) $(SLICE_MARGIN_Y) \
                   $(shell echo "$(SLICE_WIDTH) - $(SLICE_MARGIN_X)" | bc) \
                   $(shell echo "$(SLICE_HEIGHT) - $(SLICE_MARGIN_Y)" | bc)
export MAKE_TRACKS  = $(SLICE_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(SLICE_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export CLOCK_ROUTING_LAYERS = Metal4-TopMetal1
export POST_SYNTH_TCL     = $(FLOW_SCRIPTS)/check_constraints.tcl
export POST_FLOORPLAN_TCL = $(SLICE_FLOW)/floorplan.tcl

# SRAM column
export SLICE_CHANNEL    = 100
export SLICE_PAIR_GAP   = 20
export MACRO_PLACE_HALO = 10 10
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/check_macros.tcl
export TAPCELL_TCL = $(SLICE_FLOW)/rows.tcl

# pins on the south edge, toward the east end, as the plan gives them
# The plan's pins are placed after the first global placement, which is skipped once
# every pin is placed. That placement reads the pin regions of IO_CONSTRAINTS, which
# are kept as release 1.1 had them so that its cells and scan chains are kept too.
export PIN_PLAN = $(SLICE_FLOW)/pin_plan.tsv
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/planned_pins.tcl
export IO_PLACER_V = Metal4
export IO_PLACER_H = Metal3
export SLICE_PIN_SPAN = 480
export IO_CONSTRAINTS = $(SLICE_FLOW)/pins.tcl
export PLACE_PINS_ARGS = -min_distance 3 -min_distance_in_tracks -corner_avoidance 10

# power grid
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/check_supplies.tcl

# placement
export PLACE_DENSITY ?= 0.62
export GPL_TIMING_DRIVEN ?= 1
export GPL_ROUTABILITY_DRIVEN ?= 1
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/global_placed.tcl
export POST_DETAIL_PLACE_TCL = $(SLICE_FLOW)/placed.tcl

# spare cells, put in after global placement (specification, Spare cells)
export SPARE_PREFIX   = spare
export SPARE_CLUSTERS = 60
export SPARE_MIX      = sg13g2_sdfrbpq_1 1 sg13g2_a22oi_1 1 sg13g2_o21ai_1 1 sg13g2_nand2_1 1 \
                        sg13g2_nor2_1 1 sg13g2_xnor2_1 1 sg13g2_mux2_1 1 sg13g2_inv_1 1 sg13g2_inv_4 1 \
                        sg13g2_buf_2 1 sg13g2_buf_4 1 sg13g2_dlygate4sd3_1 1
export SPARE_TIE_CELL   = sg13g2_tielo
export SPARE_TIE_FANOUT = 8
export SPARE_TIE_HIGH   = sg13g2_tiehi
# The spare flops' gates hang behind the root gate, so that they stop at idle.
export SPARE_GATE_CELL   = sg13g2_slgcp_1
export SPARE_GATE_FANOUT = 8
export SPARE_GATE_HOST   = u_root_gate.u_cell
export SPARE_REACH      = 150
export SPARE_MARGIN     = 20
export SPARE_SITE_PITCH = 20

# scan chains, stitched after the first global placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = 4
export SCAN_STRIP_WIDTH = 60
export SCAN_SYNC_PATTERN = *sync*


# Clock tree and routing settings stand in files of their own, so that a change
# restarts the flow at the tree or at global routing.
include $(SLICE_FLOW)/tree.mk $(SLICE_FLOW)/route.mk

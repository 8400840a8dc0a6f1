# Engine build

PROJECT_ROOT := $(abspath $(dir $(firstword $(MAKEFILE_LIST))))
NUM_CORES ?= 4

include tools/flow.mk

.PHONY: slice-synth slice-floorplan slice-place slice-early slice-picture

# slice
SLICE_BUILD   ?= $(PROJECT_ROOT)/build/slice
SLICE_UNITS   = mig_slice mig_bank_mux mig_butterfly mig_clock_gate mig_complex_mult mig_interp \
                mig_recip_rom mig_slave_port mig_sram_bank mig_transform mig_turn mig_twiddle_rom
SLICE_RTL     ?= $(foreach unit,$(SLICE_UNITS),$(PROJECT_ROOT)/rtl/$(unit).v)
SLICE_SDC      = $(PROJECT_ROOT)/constraints/slice_func.sdc
SLICE_SRAM     = RM_IHPSG13_1P_512x64_c2_bm_bist
SLICE_CONFIG   = $(PROJECT_ROOT)/flow/slice/config.mk
SLICE_STAGES   = $(PROJECT_ROOT)/flow/slice/stages.mk
SLICE_NETLIST  = $(SLICE_BUILD)/synth/mig_slice.v
SLICE_RESULTS  = $(SLICE_BUILD)/results/ihp-sg13g2/slice/base
SLICE_LAYOUT   = $(call layout,$(SLICE_CONFIG),$(SLICE_BUILD),$(SLICE_RESULTS),$(SLICE_NETLIST),$(SLICE_STAGES),$(1))
SIGNOFF_EARLY ?= signoff run signoff/slice.toml --early $(SLICE_BUILD)/placed.def

slice-synth: $(SLICE_NETLIST)

$(SLICE_NETLIST): $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl
	$(call synthesize,mig_slice,$(SLICE_RTL),$(SLICE_SDC),$(SLICE_SRAM),$(dir $@),rst_core_n)

# hand the netlist and constraints to the layout flow as its synthesis results
$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_NETLIST)
	mkdir -p $(dir $@)
	cp $< $@

$(SLICE_RESULTS)/1_2_yosys.sdc: $(SLICE_SDC)
	mkdir -p $(dir $@)
	cp $< $@

slice-floorplan: $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc
	$(call SLICE_LAYOUT,floorplan)

slice-place: $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc
	$(call SLICE_LAYOUT,place)

$(SLICE_BUILD)/placed.def: $(SLICE_RESULTS)/3_place.odb
	$(call write_def,$<,$@)

slice-early: slice-place $(SLICE_BUILD)/placed.def
	$(SIGNOFF_EARLY)

slice-picture: $(SLICE_BUILD)/placed.def
	$(call picture,$<,$(SLICE_BUILD)/placed.png,$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	    $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SLICE_SRAM).lef)

-include flow/engine/engine.mk

# Engine build

include $(PROJECT_ROOT)/tools/engine.mk

.PHONY: engine-synth engine-abstract engine-floorplan engine-place engine-early engine-placed-picture \
        engine-floorplan-check engine-channel-check engine-cts engine-grt engine-route engine-layout-finish engine-gds engine-views \
        engine-timing engine-picture engine-utilization engine-spares-routed

ENGINE_BUILD   ?= $(PROJECT_ROOT)/build/engine
ENGINE_RTL     ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
ENGINE_SDC      = $(PROJECT_ROOT)/constraints/engine_func.sdc
ENGINE_SYNTH_SDC = $(PROJECT_ROOT)/constraints/engine_synth.sdc

# The reset controller's registers keep their enables and the free clock, so that
# no reset or synchronizer stage waits on a clock gate.
ENGINE_CLOCK_GATE_EXCEPT ?= u_reset_ctrl.*
ENGINE_CONFIG   = $(PROJECT_ROOT)/flow/engine/config.mk
ENGINE_STAGES   = $(PROJECT_ROOT)/flow/engine/stages.mk
ENGINE_NETLIST  = $(ENGINE_BUILD)/synth/mig_engine.v
ENGINE_RESULTS  = $(ENGINE_BUILD)/results/ihp-sg13g2/engine/base
ENGINE_LAYOUT   = $(call layout,$(ENGINE_CONFIG),$(ENGINE_BUILD),$(ENGINE_RESULTS),$(ENGINE_NETLIST),$(ENGINE_STAGES),$(1))
ENGINE_EARLY   ?= signoff run signoff/engine.toml --early $(ENGINE_BUILD)/placed.def

# slice views
# The top reads the routed slice's hand-off views. Before the slice is routed,
# make engine-abstract writes stand-in views from its placed database, and
# ENGINE_SLICE_VIEWS=$(ENGINE_BUILD)/abstract on the command line selects them.
export ENGINE_SLICE_VIEWS ?= $(SLICE_VIEWS)
ENGINE_ABSTRACT  ?= $(ENGINE_BUILD)/abstract
ENGINE_SLICE_DB  ?= $(SLICE_RESULTS)/3_place.odb
ENGINE_SLICE_SDC ?= $(PROJECT_ROOT)/constraints/slice_func.sdc
ENGINE_CORNER_slow = slow_1p08V_125C
ENGINE_CORNER_typ  = typ_1p20V_25C
ENGINE_CORNER_fast = fast_1p32V_m40C
ENGINE_SRAM_CORNER_fast = fast_1p32V_m55C

engine-abstract: $(foreach corner,slow typ fast,$(ENGINE_ABSTRACT)/mig_slice_$(corner).lib)

$(ENGINE_ABSTRACT)/mig_slice_%.lib: $(ENGINE_SLICE_DB) $(ENGINE_SLICE_SDC) $(PROJECT_ROOT)/flow/engine/abstract.tcl
	mkdir -p $(dir $@)
	env ABSTRACT_CORNER=$* ABSTRACT_DIR=$(dir $@) ABSTRACT_DB=$(ENGINE_SLICE_DB) ABSTRACT_SDC=$(ENGINE_SLICE_SDC) SLICE_VIEW_SDC=1 \
	    ABSTRACT_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(ENGINE_CORNER_$*).lib \
	        $(PLATFORM_DIR)/lib/$(SLICE_SRAM)_$(or $(ENGINE_SRAM_CORNER_$*),$(ENGINE_CORNER_$*)).lib" \
	    PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_EXE) -no_init -threads $(NUM_CORES) -exit $(PROJECT_ROOT)/flow/engine/abstract.tcl \
	    2>&1 | tee $(dir $@)/abstract_$*.log

$(ENGINE_ABSTRACT)/mig_slice.lef: $(ENGINE_ABSTRACT)/mig_slice_slow.lib

# synthesis, with the slice as a black box timed by its slow view and the band's
# units kept whole for their placement regions
ENGINE_KEPT_MODULES ?= mig_acq_fifo mig_distributor mig_image_reader mig_crossbar mig_sequencer mig_axi_regs

engine-synth: $(ENGINE_NETLIST)

$(ENGINE_NETLIST): $(ENGINE_RTL) $(ENGINE_SDC) $(ENGINE_SYNTH_SDC) $(PROJECT_ROOT)/tools/engine.mk
	$(call synthesize_engine,$(ENGINE_RTL),$(ENGINE_SDC) $(ENGINE_SYNTH_SDC),$(wildcard $(ENGINE_SLICE_VIEWS)/mig_slice_slow.lib),$(ENGINE_BUILD)/synth,$@)

# hand the netlist and constraints to the layout flow as its synthesis results
$(ENGINE_RESULTS)/1_2_yosys.v: $(ENGINE_NETLIST)
	mkdir -p $(dir $@)
	cp $< $@

$(ENGINE_RESULTS)/1_2_yosys.sdc: $(ENGINE_SDC)
	mkdir -p $(dir $@)
	cp $< $@

ENGINE_INPUTS = $(ENGINE_RESULTS)/1_2_yosys.v $(ENGINE_RESULTS)/1_2_yosys.sdc \
    $(ENGINE_SLICE_VIEWS)/mig_slice.lef $(foreach corner,slow typ fast,$(ENGINE_SLICE_VIEWS)/mig_slice_$(corner).lib)

engine-floorplan: $(ENGINE_INPUTS)
	$(call ENGINE_LAYOUT,floorplan)

engine-place: $(ENGINE_INPUTS)
	$(call ENGINE_LAYOUT,place)

$(ENGINE_BUILD)/placed.def: $(ENGINE_RESULTS)/3_place.odb
	$(call write_def,$<,$@)

engine-early: $(ENGINE_BUILD)/placed.def
	$(ENGINE_EARLY)

# slice channels against the floorplan rules' limit, then the same check on faulty
# copies of the layout
# The channel settings are read from the flow's settings file, not from the
# environment, because the flow's own assignments there override the environment.
ENGINE_CHANNEL_CHECK = $(PROJECT_ROOT)/flow/scripts/check_channels.tcl
CHANNEL_TEST         = $(PROJECT_ROOT)/tests/floorplan/channel_bad_input.sh
CHANNEL_LIMIT        = 50
channel_settings     = CHANNEL_LIMIT=$(CHANNEL_LIMIT) \
    $(foreach name,ENGINE_CHANNEL ENGINE_EDGE,$(name)=$$(sed -n 's/^export $(name) *= *//p' $(ENGINE_CONFIG)))

# $(call channel_check,database,work folder)
define channel_check
env PLACED_DESIGN=$(1) $(channel_settings) \
	    $(PNR_EXE) -no_init -exit -threads $(NUM_CORES) $(ENGINE_CHANNEL_CHECK) || status=1; \
	env FPCHECK_DIR=$(2) PNR_EXE=$(PNR_EXE) $(channel_settings) \
	    bash $(CHANNEL_TEST) $(ENGINE_CHANNEL_CHECK) $(1) || status=1;
endef

# Macro placement fixes the channels, and any later stage's database can be checked.
ENGINE_CHANNEL_DB ?= $(ENGINE_RESULTS)/2_2_floorplan_macro.odb

engine-channel-check: $(ENGINE_CHANNEL_DB)
	@for file in $(ENGINE_CHANNEL_CHECK) $(CHANNEL_TEST) $(ENGINE_CONFIG); do \
	    test -f $$file || { echo "engine-channel-check: FAIL, $$file is missing"; exit 1; }; \
	done
	status=0; \
	$(call channel_check,$<,$(ENGINE_BUILD)/channel_check_$(basename $(notdir $<))) \
	exit $$status

# placed pins against the plan, then the same check on faulty copies of the plan,
# then the spare cells and the slice channels, on the placement as built and on
# faulty copies
ENGINE_PIN_PLAN  = $(PROJECT_ROOT)/flow/engine/pin_plan.tsv
ENGINE_PIN_CHECK = $(PROJECT_ROOT)/flow/scripts/check_pins.tcl

engine-floorplan-check: $(ENGINE_RESULTS)/3_place.odb
	@for file in $(ENGINE_PIN_CHECK) $(ENGINE_PIN_PLAN) $(PIN_PLAN_TEST) $(SPARE_CHECK) $(SPARE_TEST) \
	    $(ENGINE_CHANNEL_CHECK) $(CHANNEL_TEST); do \
	    test -f $$file || { echo "engine-floorplan-check: FAIL, $$file is missing"; exit 1; }; \
	done
	status=0; \
	env PLACED_DESIGN=$< PIN_PLAN=$(ENGINE_PIN_PLAN) \
	    $(PNR_EXE) -no_init -exit -threads $(NUM_CORES) $(ENGINE_PIN_CHECK) || status=1; \
	env FPCHECK_DIR=$(ENGINE_BUILD)/pin_plan_check PNR_EXE=$(PNR_EXE) \
	    bash $(PIN_PLAN_TEST) $(ENGINE_PIN_CHECK) $< $(ENGINE_PIN_PLAN) || status=1; \
	env DESIGN_CONFIG=$(ENGINE_CONFIG) PLACED_DESIGN=$< \
	    $(PNR_EXE) -no_init -exit -threads $(NUM_CORES) $(SPARE_CHECK) || status=1; \
	env FPCHECK_DIR=$(ENGINE_BUILD)/spare_check DESIGN_CONFIG=$(ENGINE_CONFIG) PNR_EXE=$(PNR_EXE) \
	    bash $(SPARE_TEST) $(SPARE_CHECK) $< || status=1; \
	$(call channel_check,$<,$(ENGINE_BUILD)/channel_check) \
	exit $$status

engine-placed-picture: $(ENGINE_BUILD)/placed.def
	$(call picture,$<,$(ENGINE_BUILD)/placed.png,$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	    $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ENGINE_SLICE_VIEWS)/mig_slice.lef)

engine-cts: $(ENGINE_INPUTS)
	$(call ENGINE_LAYOUT,cts)

# Global routing alone, to judge overflow and timing before the detailed route
engine-grt: $(ENGINE_INPUTS)
	$(call ENGINE_LAYOUT,grt)

engine-route: $(ENGINE_INPUTS)
	$(call ENGINE_LAYOUT,route)

engine-layout-finish: $(ENGINE_INPUTS)
	$(call ENGINE_LAYOUT,finish)

# The sign-off configuration reads final.def and final.gds.
$(ENGINE_BUILD)/final.def: $(ENGINE_RESULTS)/6_final.odb
	$(call write_def,$<,$@)

$(ENGINE_BUILD)/final.gds: $(ENGINE_RESULTS)/6_final.gds
	cp $< $@

engine-gds: engine-layout-finish
	$(MAKE) --no-print-directory $(ENGINE_BUILD)/final.def $(ENGINE_BUILD)/final.gds

# hand-off views of the top: GDS, LEF, netlist, a Liberty view and a SPEF for each
# corner, written as the slice's are (one corner a session), and the constraints of
# each mode. The Liberty views leave out the clock ports' driving cell, whose delay
# would otherwise enter every arc.
ENGINE_VIEWS      = $(ENGINE_BUILD)/views
ENGINE_VIEW_LOGS  = $(ENGINE_VIEWS)/logs
ENGINE_MODES      = func shift capture
ENGINE_MODE_SDC_func    = $(ENGINE_SDC)
ENGINE_MODE_SDC_shift   = $(PROJECT_ROOT)/constraints/engine_shift.sdc
ENGINE_MODE_SDC_capture = $(PROJECT_ROOT)/constraints/engine_capture.sdc
engine_view_libs  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(ENGINE_CORNER_$(1)).lib $(ENGINE_SLICE_VIEWS)/mig_slice_$(1).lib
ENGINE_VIEW_FILES = mig_engine.gds mig_engine.lef mig_engine.v \
                    $(foreach corner,slow typ fast,mig_engine_$(corner).lib mig_engine_$(corner).spef) \
                    $(foreach mode,$(ENGINE_MODES),mig_engine_$(mode).sdc)

engine-views: engine-gds
	$(MAKE) --no-print-directory $(ENGINE_VIEWS)/manifest.txt

$(ENGINE_VIEWS)/mig_engine.lef: $(ENGINE_RESULTS)/6_final.odb $(VIEW_SCRIPTS)/views.tcl
	mkdir -p $(ENGINE_VIEW_LOGS)
	set -o pipefail; env VIEWS_NAME=mig_engine VIEWS_DIR=$(ENGINE_VIEWS) VIEWS_DB=$< PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_EXE) -no_init -threads $(NUM_CORES) -exit $(VIEW_SCRIPTS)/views.tcl \
	    2>&1 | tee $(ENGINE_VIEW_LOGS)/views.log

$(ENGINE_VIEWS)/mig_engine.v $(foreach corner,slow typ fast,$(ENGINE_VIEWS)/mig_engine_$(corner).spef): $(ENGINE_VIEWS)/mig_engine.lef

$(ENGINE_VIEWS)/mig_engine_%.lib: $(ENGINE_VIEWS)/mig_engine_%.spef $(ENGINE_SLICE_VIEWS)/mig_slice_%.lib $(ENGINE_SDC) \
    $(VIEW_SCRIPTS)/view_timing.tcl
	mkdir -p $(ENGINE_VIEW_LOGS)
	set -o pipefail; env VIEWS_NAME=mig_engine VIEW_CORNER=$* VIEWS_DIR=$(ENGINE_VIEWS) VIEW_WORK=$(ENGINE_VIEW_LOGS) \
	    VIEWS_DB=$(ENGINE_RESULTS)/6_final.odb VIEW_SDC=$(ENGINE_SDC) VIEW_SPEF=$< \
	    VIEW_SDC_DROP='^set_driving_cell .*clk_core' VIEW_LIBS="$(call engine_view_libs,$*)" \
	    PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_EXE) -no_init -threads $(NUM_CORES) -exit $(VIEW_SCRIPTS)/view_timing.tcl \
	    2>&1 | tee $(ENGINE_VIEW_LOGS)/view_$*.log

# Each mode's constraints are written as sign-off reads them, clock drivers included.
# ENGINE_SCAN_FREE is cleared so that func holds scan_en at 0 whatever the shell has set.
$(ENGINE_VIEWS)/mig_engine_%.sdc: $(ENGINE_VIEWS)/mig_engine_slow.spef $(ENGINE_SLICE_VIEWS)/mig_slice_slow.lib \
    $(VIEW_SCRIPTS)/view_constraints.tcl
	mkdir -p $(ENGINE_VIEW_LOGS)
	set -o pipefail; env -u ENGINE_SCAN_FREE VIEWS_NAME=mig_engine VIEW_MODE=$* VIEWS_DIR=$(ENGINE_VIEWS) \
	    VIEWS_DB=$(ENGINE_RESULTS)/6_final.odb VIEW_SDC=$(ENGINE_MODE_SDC_$*) VIEW_SPEF=$< \
	    VIEW_LIBS="$(call engine_view_libs,slow)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_EXE) -no_init -threads $(NUM_CORES) -exit $(VIEW_SCRIPTS)/view_constraints.tcl \
	    2>&1 | tee $(ENGINE_VIEW_LOGS)/constraints_$*.log

$(ENGINE_VIEWS)/mig_engine_func.sdc: $(ENGINE_MODE_SDC_func)
$(ENGINE_VIEWS)/mig_engine_shift.sdc: $(ENGINE_MODE_SDC_shift)
$(ENGINE_VIEWS)/mig_engine_capture.sdc: $(ENGINE_MODE_SDC_capture)

$(ENGINE_VIEWS)/mig_engine.gds: $(ENGINE_BUILD)/final.gds
	mkdir -p $(dir $@)
	cp $< $@

# list of the views for chip integration
$(ENGINE_VIEWS)/manifest.txt: $(addprefix $(ENGINE_VIEWS)/,$(ENGINE_VIEW_FILES))
	{ echo "mig_engine hand-off views, from $(call view_source,$(ENGINE_RESULTS)/6_final.odb)"; \
	  echo "with the slice views in $(call view_source,$(ENGINE_SLICE_VIEWS))"; echo; \
	  printf '%-22s  %-48s  %s\n' File Contents "Made from" \
	    mig_engine.gds "layout with the slice and SRAM GDS merged" "$(call view_source,$(ENGINE_BUILD)/final.gds)" \
	    mig_engine.lef "abstract, every used layer blocked over the die" 6_final.odb \
	    mig_engine.v "netlist without fill cells, slices as cells" 6_final.odb \
	    mig_engine_typ.spef "parasitics of the top, nominal extraction rules" "6_final.odb, IHP_rcx_patterns.rules" \
	    mig_engine_slow.spef "parasitics of the top, capacitance x 1.12" mig_engine_typ.spef \
	    mig_engine_fast.spef "parasitics of the top, capacitance x 0.88" mig_engine_typ.spef \
	    $(foreach corner,slow typ fast,mig_engine_$(corner).lib "timing view, $(ENGINE_CORNER_$(corner)), no source latency" \
	        "6_final.odb, mig_engine_$(corner).spef, $(call view_source,$(ENGINE_SDC)) without the clock drivers, $(notdir $(word 1,$(call engine_view_libs,$(corner)))), $(notdir $(word 2,$(call engine_view_libs,$(corner))))") \
	    $(foreach mode,$(ENGINE_MODES),mig_engine_$(mode).sdc "$(mode) constraints as read after the tree" \
	        "$(call view_source,$(ENGINE_MODE_SDC_$(mode))), slow corner"); \
	} > $@
	@echo "views: wrote $@"

# timing of the final layout, one corner a session
ENGINE_TIMING_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ENGINE_SLICE_VIEWS)/mig_slice_slow.lib
ENGINE_TIMING_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ENGINE_SLICE_VIEWS)/mig_slice_fast.lib

engine-timing: $(foreach corner,slow fast,$(ENGINE_BUILD)/timing/$(corner).rpt)

$(ENGINE_BUILD)/timing/%.rpt: $(ENGINE_RESULTS)/6_final.odb $(ENGINE_SDC) $(PROJECT_ROOT)/flow/engine/corner_timing.tcl
	mkdir -p $(dir $@)
	set -o pipefail; env TIMING_CORNER=$* TIMING_DIR=$(dir $@) TIMING_DB=$< TIMING_SPEF=$(ENGINE_RESULTS)/6_final.spef \
	    TIMING_SDC=$(ENGINE_SDC) TIMING_LIBS="$(ENGINE_TIMING_LIBS_$*)" \
	    $(PNR_EXE) -no_init -threads $(NUM_CORES) -exit $(PROJECT_ROOT)/flow/engine/corner_timing.tcl \
	    2>&1 | tee $(dir $@)/$*.log

# band utilization of the final layout, as the flow's stages report it
ENGINE_UTILIZATION_DB ?= $(ENGINE_RESULTS)/6_final.odb

engine-utilization: $(ENGINE_UTILIZATION_DB) $(VIEW_SCRIPTS)/report_utilization.tcl
	printf 'read_db %s\nsource %s\n' $< $(VIEW_SCRIPTS)/report_utilization.tcl > $(ENGINE_BUILD)/utilization.tcl
	set -o pipefail; env REPORTS_DIR=$(ENGINE_BUILD) $(PNR_EXE) -no_init -exit $(ENGINE_BUILD)/utilization.tcl \
	    2>&1 | tee $(ENGINE_BUILD)/utilization.log

# picture of the final layout, for the run records
ENGINE_PICTURE ?= $(ENGINE_BUILD)/final.png

engine-picture: $(ENGINE_BUILD)/final.def
	$(call picture,$<,$(ENGINE_PICTURE),$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	    $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SLICE_SRAM).lef $(ENGINE_SLICE_VIEWS)/mig_slice.lef)

# spare flops' clock latency at slow and fast against the registers, and the
# spare check on the routed database
engine-spares-routed: $(ENGINE_VIEWS)/manifest.txt
	@mkdir -p $(ENGINE_BUILD)/spares_routed
	@status=0; \
	$(foreach corner,slow fast,env VIEW_CORNER=$(corner) SPARE_PREFIX=$$(sed -n 's/^export SPARE_PREFIX *= *//p' $(ENGINE_CONFIG)) \
	    VIEWS_DB=$(ENGINE_RESULTS)/6_final.odb VIEW_SDC=$(ENGINE_SDC) VIEW_SPEF=$(ENGINE_VIEWS)/mig_engine_$(corner).spef \
	    VIEW_LIBS="$(call engine_view_libs,$(corner))" $(PNR_EXE) -no_init -exit -threads $(NUM_CORES) $(SPARE_LATENCY) \
	    > $(ENGINE_BUILD)/spares_routed/latency_$(corner).log 2>&1 || status=1; \
	    grep '^latency: \|ERROR' $(ENGINE_BUILD)/spares_routed/latency_$(corner).log;) \
	env DESIGN_CONFIG=$(ENGINE_CONFIG) PLACED_DESIGN=$(ENGINE_RESULTS)/6_final.odb \
	    $(PNR_EXE) -no_init -exit -threads $(NUM_CORES) $(SPARE_CHECK) || status=1; \
	exit $$status

# Engine build

PROJECT_ROOT := $(abspath $(dir $(firstword $(MAKEFILE_LIST))))
NUM_CORES ?= 4

# Register groups that hold get a clock gate of their own in synthesis when they are
# at least this wide (specification, clock gating).
CLOCK_GATE_CELL     ?= sg13g2_slgcp_1
CLOCK_GATE_MIN_BITS ?= 8

include tools/flow.mk
include tools/equivalence.mk

.PHONY: slice-synth slice-floorplan slice-place slice-early slice-picture slice-equivalence slice-floorplan-check slice-spares-routed \
        slice-cts slice-grt slice-route slice-layout-finish slice-gds slice-views slice-final-picture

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

$(SLICE_NETLIST): $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl tools/flow.mk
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

slice-cts: $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc
	$(call SLICE_LAYOUT,cts)

# Global routing alone, to judge overflow and timing before the detailed route
slice-grt: $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc
	$(call SLICE_LAYOUT,grt)

slice-route: $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc
	$(call SLICE_LAYOUT,route)

slice-layout-finish: $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc
	$(call SLICE_LAYOUT,finish)

# The sign-off configuration reads final.def and final.gds.
$(SLICE_BUILD)/final.def: $(SLICE_RESULTS)/6_final.odb
	$(call write_def,$<,$@)

$(SLICE_BUILD)/final.gds: $(SLICE_RESULTS)/6_final.gds
	cp $< $@

slice-gds: slice-layout-finish
	$(MAKE) --no-print-directory $(SLICE_BUILD)/final.def $(SLICE_BUILD)/final.gds

# hand-off views for the engine and for chip integration
SLICE_VIEWS        = $(SLICE_BUILD)/views
SLICE_VIEW_LOGS    = $(SLICE_VIEWS)/logs
VIEW_SCRIPTS       = $(PROJECT_ROOT)/flow/scripts
SLICE_CORNER_slow  = slow_1p08V_125C
SLICE_CORNER_typ   = typ_1p20V_25C
SLICE_CORNER_fast  = fast_1p32V_m40C
SLICE_SRAM_CORNER_fast = fast_1p32V_m55C
SLICE_SRAM_LIBS   ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
slice_view_libs    = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(SLICE_CORNER_$(1)).lib \
                     $(SLICE_SRAM_LIBS)/$(SLICE_SRAM)_$(or $(SLICE_SRAM_CORNER_$(1)),$(SLICE_CORNER_$(1))).lib
view_source        = $(patsubst $(PROJECT_ROOT)/%,%,$(1))

# The slice has no capture mode of its own. test_mode has no load in the slice, and
# capture holds scan_en at 0 as func does, so the func constraints time the capture
# paths with the same hold checks and a shorter period (8.333 ns against 40 ns).
SLICE_MODES        = func shift
SLICE_MODE_SDC_func  = $(SLICE_SDC)
SLICE_MODE_SDC_shift = $(PROJECT_ROOT)/constraints/slice_shift.sdc
SLICE_VIEW_FILES   = mig_slice.gds mig_slice.lef mig_slice.v \
                     $(foreach corner,slow typ fast,mig_slice_$(corner).lib mig_slice_$(corner).spef) \
                     $(foreach mode,$(SLICE_MODES),mig_slice_$(mode).sdc)

slice-views: slice-gds
	$(MAKE) --no-print-directory $(SLICE_VIEWS)/manifest.txt

# LEF, netlist and one SPEF a corner, from one extraction
$(SLICE_VIEWS)/mig_slice.lef: $(SLICE_RESULTS)/6_final.odb $(VIEW_SCRIPTS)/views.tcl
	mkdir -p $(SLICE_VIEW_LOGS)
	set -o pipefail; env VIEWS_DIR=$(SLICE_VIEWS) VIEWS_DB=$< PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_EXE) -no_init -threads $(NUM_CORES) -exit $(VIEW_SCRIPTS)/views.tcl \
	    2>&1 | tee $(SLICE_VIEW_LOGS)/views.log

$(SLICE_VIEWS)/mig_slice.v $(foreach corner,slow typ fast,$(SLICE_VIEWS)/mig_slice_$(corner).spef): $(SLICE_VIEWS)/mig_slice.lef

# Each corner's Liberty view is written in a session with that corner's libraries
# alone, because with several corners loaded every view gets the slow clock to output.
# SLICE_VIEW_SDC leaves the clock port without a driving cell, whose delay would
# otherwise enter every arc.
$(SLICE_VIEWS)/mig_slice_%.lib: $(SLICE_VIEWS)/mig_slice_%.spef $(SLICE_SDC) $(VIEW_SCRIPTS)/view_timing.tcl
	mkdir -p $(SLICE_VIEW_LOGS)
	set -o pipefail; env VIEW_CORNER=$* VIEWS_DIR=$(SLICE_VIEWS) VIEWS_DB=$(SLICE_RESULTS)/6_final.odb \
	    VIEW_SDC=$(SLICE_SDC) VIEW_SPEF=$< SLICE_VIEW_SDC=1 VIEW_LIBS="$(call slice_view_libs,$*)" \
	    PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_EXE) -no_init -threads $(NUM_CORES) -exit $(VIEW_SCRIPTS)/view_timing.tcl \
	    2>&1 | tee $(SLICE_VIEW_LOGS)/view_$*.log

# Each mode's constraints are written as sign-off reads them, clock driver included.
# SLICE_SCAN_FREE is cleared so that func holds scan_en at 0 whatever the shell has set.
$(SLICE_VIEWS)/mig_slice_%.sdc: $(SLICE_VIEWS)/mig_slice_slow.spef $(VIEW_SCRIPTS)/view_constraints.tcl
	mkdir -p $(SLICE_VIEW_LOGS)
	set -o pipefail; env -u SLICE_SCAN_FREE -u SLICE_VIEW_SDC VIEW_MODE=$* VIEWS_DIR=$(SLICE_VIEWS) \
	    VIEWS_DB=$(SLICE_RESULTS)/6_final.odb VIEW_SDC=$(SLICE_MODE_SDC_$*) VIEW_SPEF=$< \
	    VIEW_LIBS="$(call slice_view_libs,slow)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_EXE) -no_init -threads $(NUM_CORES) -exit $(VIEW_SCRIPTS)/view_constraints.tcl \
	    2>&1 | tee $(SLICE_VIEW_LOGS)/constraints_$*.log

$(SLICE_VIEWS)/mig_slice_func.sdc: $(SLICE_MODE_SDC_func)
$(SLICE_VIEWS)/mig_slice_shift.sdc: $(SLICE_MODE_SDC_shift)

$(SLICE_VIEWS)/mig_slice.gds: $(SLICE_BUILD)/final.gds
	mkdir -p $(dir $@)
	cp $< $@

# list of the views for chip integration
$(SLICE_VIEWS)/manifest.txt: $(addprefix $(SLICE_VIEWS)/,$(SLICE_VIEW_FILES))
	{ echo "mig_slice hand-off views, from $(call view_source,$(SLICE_RESULTS)/6_final.odb)"; echo; \
	  printf '%-20s  %-48s  %s\n' File Contents "Made from" \
	    mig_slice.gds "layout with the SRAM GDS merged" "$(call view_source,$(SLICE_BUILD)/final.gds)" \
	    mig_slice.lef "abstract, every used layer blocked over the die" 6_final.odb \
	    mig_slice.v "netlist without fill cells" 6_final.odb \
	    mig_slice_typ.spef "parasitics, nominal extraction rules" "6_final.odb, IHP_rcx_patterns.rules" \
	    mig_slice_slow.spef "parasitics, capacitance x 1.12" mig_slice_typ.spef \
	    mig_slice_fast.spef "parasitics, capacitance x 0.88" mig_slice_typ.spef \
	    $(foreach corner,slow typ fast,mig_slice_$(corner).lib "timing view, $(SLICE_CORNER_$(corner)), no source latency" \
	        "6_final.odb, mig_slice_$(corner).spef, $(call view_source,$(SLICE_SDC)) without the clock driver, $(notdir $(word 1,$(call slice_view_libs,$(corner)))), $(notdir $(word 2,$(call slice_view_libs,$(corner))))") \
	    $(foreach mode,$(SLICE_MODES),mig_slice_$(mode).sdc "$(mode) constraints as read after the tree" \
	        "$(call view_source,$(SLICE_MODE_SDC_$(mode))), slow corner"); \
	  echo; echo "Scan capture is timed by mig_slice_func.sdc: test_mode has no load in the slice."; \
	} > $@
	@echo "views: wrote $@"

# every hand-off view of both levels, the slice's first, since the top is built on them
# The top must read the very slice views that go out with it, not the stand-ins.
.PHONY: views

views:
	@test "$(abspath $(ENGINE_SLICE_VIEWS))" = "$(abspath $(SLICE_VIEWS))" || \
	    { echo "views: FAIL, the top reads slice views from $(ENGINE_SLICE_VIEWS), not $(SLICE_VIEWS)"; exit 1; }
	$(MAKE) --no-print-directory slice-views
	$(MAKE) --no-print-directory engine-views

$(SLICE_BUILD)/placed.def: $(SLICE_RESULTS)/3_place.odb
	$(call write_def,$<,$@)

slice-early: slice-place $(SLICE_BUILD)/placed.def
	$(SIGNOFF_EARLY)

# The proof takes the placed database, with its scan chains stitched, and holds
# scan_en at 0. The scan outputs are tied off in the RTL, so they are left out.
SLICE_EQUIVALENCE ?= $(SLICE_BUILD)/equivalence

slice-equivalence: slice-place
	$(call prove_equal,$(PROJECT_ROOT)/designs/slice.json,$(SLICE_RESULTS)/3_place.odb,$(SLICE_EQUIVALENCE),scan_en=0,scan_out)

SLICE_FLOORPLAN_CHECK = $(PROJECT_ROOT)/flow/scripts/check_floorplan.tcl
SLICE_FLOORPLAN_TEST  = $(PROJECT_ROOT)/tests/floorplan/bad_input.sh
SLICE_PIN_PLAN        = $(PROJECT_ROOT)/flow/slice/pin_plan.tsv
PIN_PLAN_TEST         = $(PROJECT_ROOT)/tests/floorplan/pin_plan_bad_input.sh
SPARE_CHECK           = $(PROJECT_ROOT)/flow/scripts/check_spares.tcl
SPARE_TEST            = $(PROJECT_ROOT)/tests/floorplan/spares_bad_input.sh

# Every part runs even when one fails, and a missing file fails the target. The
# spare check reads the database, which holds the cells' dont_touch marks.
slice-floorplan-check: $(SLICE_BUILD)/placed.def $(SLICE_RESULTS)/3_place.odb
	@for file in $(SLICE_FLOORPLAN_CHECK) $(SLICE_FLOORPLAN_TEST) $(SLICE_PIN_PLAN) $(PIN_PLAN_TEST) \
	    $(SPARE_CHECK) $(SPARE_TEST); do \
	    test -f $$file || { echo "slice-floorplan-check: FAIL, $$file is missing"; exit 1; }; \
	done
	status=0; \
	env DESIGN_CONFIG=$(SLICE_CONFIG) PLATFORM_DIR=$(PLATFORM_DIR) PLACED_DESIGN=$< PIN_PLAN=$(SLICE_PIN_PLAN) \
	    $(PNR_EXE) -no_init -exit -threads $(NUM_CORES) $(SLICE_FLOORPLAN_CHECK) || status=1; \
	env FPCHECK_DIR=$(SLICE_BUILD)/floorplan_check PLATFORM_DIR=$(PLATFORM_DIR) PIN_PLAN=$(SLICE_PIN_PLAN) \
	    bash $(SLICE_FLOORPLAN_TEST) $< || status=1; \
	env FPCHECK_DIR=$(SLICE_BUILD)/pin_plan_check DESIGN_CONFIG=$(SLICE_CONFIG) PLATFORM_DIR=$(PLATFORM_DIR) \
	    PNR_EXE=$(PNR_EXE) bash $(PIN_PLAN_TEST) $(SLICE_FLOORPLAN_CHECK) $< $(SLICE_PIN_PLAN) || status=1; \
	env DESIGN_CONFIG=$(SLICE_CONFIG) PLACED_DESIGN=$(SLICE_RESULTS)/3_place.odb \
	    $(PNR_EXE) -no_init -exit -threads $(NUM_CORES) $(SPARE_CHECK) || status=1; \
	env FPCHECK_DIR=$(SLICE_BUILD)/spare_check DESIGN_CONFIG=$(SLICE_CONFIG) PNR_EXE=$(PNR_EXE) \
	    bash $(SPARE_TEST) $(SPARE_CHECK) $(SLICE_RESULTS)/3_place.odb || status=1; \
	exit $$status

# spare flops' clock latency at slow and fast against the registers, and the
# spare check on the routed database
SPARE_LATENCY = $(PROJECT_ROOT)/flow/scripts/spare_latency.tcl

slice-spares-routed: $(SLICE_VIEWS)/manifest.txt
	@mkdir -p $(SLICE_BUILD)/spares_routed
	@status=0; \
	$(foreach corner,slow fast,env VIEW_CORNER=$(corner) SPARE_PREFIX=$$(sed -n 's/^export SPARE_PREFIX *= *//p' $(SLICE_CONFIG)) \
	    VIEWS_DB=$(SLICE_RESULTS)/6_final.odb VIEW_SDC=$(SLICE_SDC) VIEW_SPEF=$(SLICE_VIEWS)/mig_slice_$(corner).spef \
	    VIEW_LIBS="$(call slice_view_libs,$(corner))" $(PNR_EXE) -no_init -exit -threads $(NUM_CORES) $(SPARE_LATENCY) \
	    > $(SLICE_BUILD)/spares_routed/latency_$(corner).log 2>&1 || status=1; \
	    grep '^latency: \|ERROR' $(SLICE_BUILD)/spares_routed/latency_$(corner).log;) \
	env DESIGN_CONFIG=$(SLICE_CONFIG) PLACED_DESIGN=$(SLICE_RESULTS)/6_final.odb \
	    $(PNR_EXE) -no_init -exit -threads $(NUM_CORES) $(SPARE_CHECK) || status=1; \
	exit $$status

slice-picture: $(SLICE_BUILD)/placed.def
	$(call picture,$<,$(SLICE_BUILD)/placed.png,$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	    $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SLICE_SRAM).lef)

slice-final-picture: $(SLICE_BUILD)/final.def
	$(call picture,$<,$(SLICE_BUILD)/final.png,$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	    $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SLICE_SRAM).lef)

-include flow/engine/engine.mk
include checks/timing.mk
include checks/sim.mk
include checks/signoff.mk

# continuous integration
# Every step runs even after one fails, so that a run shows all that is broken, and the
# run fails at the end if any step did.
.PHONY: ci ci-lock ci-function-slice ci-function-engine ci-early-engine ci-engine-floorplan

CI_STEPS = ci-lock ci-function-slice ci-function-engine slice-place slice-equivalence \
           slice-early ci-early-engine ci-engine-floorplan slice-floorplan-check
CI_FUNCTION = lock,design,bench,coverage,mutants

ci:
	@passed=0; failed=0; summary=; \
	for step in $(CI_STEPS); do \
	    echo "ci: $$step"; start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then result=pass; passed=$$((passed + 1)); \
	    else result=FAIL; failed=$$((failed + 1)); fi; \
	    line=$$(printf 'ci: %-22s %-4s %5d s' $$step $$result $$(($$(date +%s) - start))); \
	    echo "$$line"; summary="$$summary$$line\n"; \
	done; \
	printf "\nci: steps\n$$summary"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-lock:
	signoff lock

ci-function-slice:
	signoff run signoff/slice.toml -j $(NUM_CORES) --only $(CI_FUNCTION) --out build/signoff/ci-slice

# The top also runs its planted faults, which stay fixed while the mutant draw follows the netlist.
ci-function-engine:
	signoff run signoff/engine.toml -j $(NUM_CORES) --only $(CI_FUNCTION),faults --out build/signoff/ci-engine

ci-early-engine: engine-synth
	signoff run signoff/engine.toml -j $(NUM_CORES) --early $(ENGINE_NETLIST)

# The top's floorplan on stand-in slice views, in a build folder of its own, and the
# channel check on the slices as macro placement leaves them. The stage takes the
# netlist of ci-early-engine, where the slice is a black box whatever views are read.
CI_ENGINE_BUILD = $(PROJECT_ROOT)/build/ci-engine

ci-engine-floorplan: slice-place engine-synth
	$(MAKE) --no-print-directory ENGINE_BUILD=$(CI_ENGINE_BUILD) ENGINE_SLICE_VIEWS=$(CI_ENGINE_BUILD)/abstract \
	    ENGINE_NETLIST=$(ENGINE_NETLIST) engine-floorplan engine-channel-check

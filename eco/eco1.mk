# ECO 1: angle-taken interrupt on the routed release 1.2 top

# The release 1.2 sources stay as they are. The ECO's RTL and bench are
# patched copies under ECO1_BUILD.
ECO1_BUILD    ?= $(PROJECT_ROOT)/build/eco1
ECO1_RTL_DIR   = $(ECO1_BUILD)/rtl
ECO1_TB_DIR    = $(ECO1_BUILD)/tb
ECO1_RTL_PATCH = $(PROJECT_ROOT)/eco/rtl.patch
ECO1_TB_PATCH  = $(PROJECT_ROOT)/eco/tb.patch

.PHONY: eco1-rtl eco1-bench eco1-sources

# patched copy of the RTL
eco1-rtl: $(ECO1_RTL_DIR)/patched

$(ECO1_RTL_DIR)/patched: $(wildcard $(PROJECT_ROOT)/rtl/*.v) $(ECO1_RTL_PATCH)
	rm -rf $(ECO1_RTL_DIR)
	mkdir -p $(ECO1_BUILD)
	cp -r $(PROJECT_ROOT)/rtl $(ECO1_RTL_DIR)
	patch -d $(ECO1_BUILD) -p1 --no-backup-if-mismatch < $(ECO1_RTL_PATCH)
	touch $@

# patched copy of the bench; it reads the unchanged test cases in tests/cases
eco1-bench: $(ECO1_TB_DIR)/patched

$(ECO1_TB_DIR)/patched: $(PROJECT_ROOT)/tb/mig_engine_tb.sv $(wildcard $(ECO1_TB_PATCH))
	rm -rf $(ECO1_TB_DIR)
	mkdir -p $(ECO1_BUILD)
	cp -r $(PROJECT_ROOT)/tb $(ECO1_TB_DIR)
	if [ -f $(ECO1_TB_PATCH) ]; then patch -d $(ECO1_BUILD) -p1 --no-backup-if-mismatch < $(ECO1_TB_PATCH); fi
	touch $@

eco1-sources: eco1-rtl eco1-bench

# synthesis of the patched RTL, with the same settings as the release 1.2 top
ECO1_NETLIST = $(ECO1_BUILD)/synth/mig_engine.v

.PHONY: eco1-synth

eco1-synth: $(ECO1_NETLIST)

$(ECO1_NETLIST): $(ECO1_RTL_DIR)/patched $(ENGINE_SDC) $(ENGINE_SYNTH_SDC) $(PROJECT_ROOT)/tools/engine.mk
	$(call synthesize_engine,$(sort $(wildcard $(ECO1_RTL_DIR)/*.v)),$(ENGINE_SDC) $(ENGINE_SYNTH_SDC),$(wildcard $(ENGINE_SLICE_VIEWS)/mig_slice_slow.lib),$(ECO1_BUILD)/synth,$@)

# layout stages on the routed release 1.2 top
ECO1_CONES   = $(ECO1_BUILD)/cones/cones.tcl
ECO1_LAYOUT  = $(ECO1_BUILD)/layout
ECO1_ENGINE  = $(ECO1_BUILD)/engine
ECO1_RESULTS = $(ECO1_ENGINE)/results/ihp-sg13g2/engine/base
ECO1_SCRIPTS = $(PROJECT_ROOT)/eco/scripts
ECO1_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: eco1-cones eco1-layout eco1-repair eco1-final eco1-views

LAYER_PARASITICS = $(PROJECT_ROOT)/flow/scripts/layer_rc.tcl

eco1-cones: $(ECO1_CONES)

$(ECO1_CONES): $(ECO1_NETLIST) $(PROJECT_ROOT)/eco/registers.txt $(ECO1_SCRIPTS)/cones.tcl \
    $(ENGINE_SLICE_VIEWS)/mig_slice.lef $(ENGINE_SLICE_VIEWS)/mig_slice_slow.lib
	mkdir -p $(dir $@)
	set -o pipefail; env CONES_OUT=$@ CONES_NETLIST=$(ECO1_NETLIST) CONES_TARGETS=$(PROJECT_ROOT)/eco/registers.txt \
	    CONES_SLICE_LEF=$(ENGINE_SLICE_VIEWS)/mig_slice.lef CONES_SLICE_LIB=$(ENGINE_SLICE_VIEWS)/mig_slice_slow.lib \
	    PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_EXE) -no_init -threads $(NUM_CORES) -exit $(ECO1_SCRIPTS)/cones.tcl 2>&1 | tee $(dir $@)/cones.log

# Patch, place and route on the routed top, then fill. The release 1.2 top is
# read as it is and never written.
eco1-layout: $(ECO1_LAYOUT)/4_fill.odb

$(ECO1_LAYOUT)/4_fill.odb: $(ENGINE_RESULTS)/6_final.odb $(ECO1_CONES) $(ECO1_SCRIPTS)/layout.tcl $(ECO1_SCRIPTS)/patch.tcl \
    $(PROJECT_ROOT)/eco/skew_fix.tcl
	mkdir -p $(dir $@)
	set -o pipefail; env ECO_WORK=$(ECO1_LAYOUT) ECO_START_DB=$< ECO_CONES=$(ECO1_CONES) \
	    ECO_LISTS=$(ECO1_LAYOUT)/cells.tsv ECO_LIBERTY=$(ECO1_LIBERTY) \
	    ECO_LIBS="$(ECO1_LIBERTY) $(ENGINE_SLICE_VIEWS)/mig_slice_slow.lib" \
	    $(PNR_EXE) -no_init -threads $(NUM_CORES) -exit $(ECO1_SCRIPTS)/layout.tcl 2>&1 | tee $(ECO1_LAYOUT)/layout.log

# Repair setup, hold, slew and capacitance of the ECO's own cells on extracted
# wires, with every start cell held, and route again.
eco1-repair: $(ECO1_LAYOUT)/5_repair.odb

$(ECO1_LAYOUT)/5_repair.odb: $(ECO1_LAYOUT)/4_fill.odb $(ECO1_SCRIPTS)/repair.tcl $(LAYER_PARASITICS)
	set -o pipefail; env ECO_WORK=$(ECO1_LAYOUT) ECO_DB=$< ECO_LISTS=$(ECO1_LAYOUT)/cells.tsv PLATFORM_DIR=$(PLATFORM_DIR) \
	    DESIGN_NAME=mig_engine CORNERS="slow fast" ECO_SDC=$(ENGINE_RESULTS)/6_final.sdc ECO_LAYER_RC=$(LAYER_PARASITICS) \
	    ECO_SLOW_LIBS="$(ENGINE_TIMING_LIBS_slow)" ECO_FAST_LIBS="$(ENGINE_TIMING_LIBS_fast)" \
	    $(PNR_EXE) -no_init -threads $(NUM_CORES) -exit $(ECO1_SCRIPTS)/repair.tcl 2>&1 | tee $(ECO1_LAYOUT)/repair.log

# The repaired database enters the layout flow as its fill stage, whose final
# report and GDS merge then run as for the release 1.2 top.
$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1_LAYOUT)/5_repair.odb
	mkdir -p $(dir $@)
	cp $(ENGINE_RESULTS)/5_route.sdc $(ENGINE_RESULTS)/6_1_fill.sdc $(dir $@)
	cp $< $@

$(ECO1_RESULTS)/6_final.odb: $(ECO1_RESULTS)/6_1_fill.odb
	$(call layout,$(ENGINE_CONFIG),$(ECO1_ENGINE),$(ECO1_RESULTS),$(ECO1_NETLIST),$(ENGINE_STAGES),do-6_final.sdc do-6_report do-gds)

eco1-final: $(ECO1_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory ENGINE_BUILD=$(ECO1_ENGINE) $(ECO1_ENGINE)/final.def $(ECO1_ENGINE)/final.gds
	cp $(ECO1_RESULTS)/6_final.odb $(ECO1_ENGINE)/final.odb
	cp $(ECO1_RESULTS)/6_final.v $(ECO1_ENGINE)/final.v
	cp $(ECO1_RESULTS)/6_final.sdc $(ECO1_ENGINE)/final.sdc

# hand-off views of the ECO top, written as the release 1.2 top's
eco1-views: eco1-final
	$(MAKE) --no-print-directory ENGINE_BUILD=$(ECO1_ENGINE) $(ECO1_ENGINE)/views/manifest.txt

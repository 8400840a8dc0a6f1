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

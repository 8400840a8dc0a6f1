# ECO 2 on the routed release 1.4 top

# The release 1.4 sources stay as they are. The ECO's RTL and benches are
# patched copies under ECO2_BUILD, each remade when its sources or patch change.
ECO2_BUILD           ?= $(PROJECT_ROOT)/build/eco2
ECO2_RTL_DIR          = $(ECO2_BUILD)/rtl
ECO2_TB_DIR           = $(ECO2_BUILD)/tb
ECO2_BENCH_DIR        = $(ECO2_BUILD)/bench
ECO2_RTL_PATCH        = $(PROJECT_ROOT)/eco/rtl.patch
ECO2_TB_PATCH         = $(PROJECT_ROOT)/eco/tb.patch
ECO2_REVIEW_PATCH     = $(PROJECT_ROOT)/eco/review_tb.patch
ECO2_RTL              = $(addprefix $(ECO2_RTL_DIR)/,$(notdir $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))))

.PHONY: eco2-rtl eco2-tb eco2-bench eco2-sources

# $(call eco2_copy,source folder,copy,patch)
# The copied folders are flat, so each patch is applied with every directory of
# its paths stripped, whichever root its paths start from.
define eco2_copy
	rm -rf $(2)
	mkdir -p $(dir $(2))
	cp -r $(1) $(2)
	$(if $(3),$(call eco2_patch,$(3),$(2)),@echo "eco2: no patch for $(2), copied as it is")
	touch $(2)/patched
endef

# $(call eco2_patch,patch,folder)
eco2_patch = depth=$$(sed -n 's/^+++ \([^[:space:]]*\).*/\1/p' $(1) | head -n 1 | tr -cd / | wc -c); \
    echo "eco2: applying $(notdir $(1)) to $(2) with -p$$depth"; \
    patch -d $(2) -p$$depth --no-backup-if-mismatch < $(1)

# patched RTL
eco2-rtl: $(ECO2_RTL_DIR)/patched

$(ECO2_RTL_DIR)/patched: $(wildcard $(PROJECT_ROOT)/rtl/*.v) $(ECO2_RTL_PATCH)
	$(call eco2_copy,$(PROJECT_ROOT)/rtl,$(ECO2_RTL_DIR),$(ECO2_RTL_PATCH))

# Patch the benches only when their patches are present. Without them the
# locked benches run on the patched RTL and fail on the new ID.
eco2-tb: $(ECO2_TB_DIR)/patched

$(ECO2_TB_DIR)/patched: $(wildcard $(PROJECT_ROOT)/tb/*) $(wildcard $(ECO2_TB_PATCH))
	$(call eco2_copy,$(PROJECT_ROOT)/tb,$(ECO2_TB_DIR),$(wildcard $(ECO2_TB_PATCH)))

eco2-bench: $(ECO2_BENCH_DIR)/patched

$(ECO2_BENCH_DIR)/patched: $(wildcard $(PROJECT_ROOT)/tests/bench/*) $(wildcard $(ECO2_REVIEW_PATCH))
	$(call eco2_copy,$(PROJECT_ROOT)/tests/bench,$(ECO2_BENCH_DIR),$(wildcard $(ECO2_REVIEW_PATCH)))

eco2-sources: eco2-rtl eco2-tb eco2-bench

# synthesis of the patched RTL with the release top's settings
ECO2_NETLIST = $(ECO2_BUILD)/synth/mig_engine.v

.PHONY: eco2-synth

eco2-synth: $(ECO2_NETLIST)

$(ECO2_NETLIST): $(ECO2_RTL_DIR)/patched $(ENGINE_SDC) $(ENGINE_SYNTH_SDC) $(PROJECT_ROOT)/tools/engine.mk
	$(call synthesize_engine,$(ECO2_RTL),$(ENGINE_SDC) $(ENGINE_SYNTH_SDC),$(wildcard $(ENGINE_SLICE_VIEWS)/mig_slice_slow.lib),$(ECO2_BUILD)/synth,$@)

# Layout stages on the routed release 1.4 top, ending in eco2-views. They leave
# the routed top in ECO2_ENGINE as the release top's stages do in ENGINE_BUILD.
ECO2_ENGINE  = $(ECO2_BUILD)/engine
ECO2_RESULTS = $(ECO2_ENGINE)/results/ihp-sg13g2/engine/base

-include $(PROJECT_ROOT)/eco/eco2_layout.mk

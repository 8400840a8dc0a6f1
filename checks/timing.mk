# Flat timing and remote read checks

.PHONY: flat-checks flat-timing flat-remote-read flat-port-skew flat-engine-extract remote-read-latency \
        flat-copy-slack flat-clock-axi

FLAT_SCRIPTS = $(PROJECT_ROOT)/checks
FLAT_BUILD  ?= $(PROJECT_ROOT)/build/checks
FLAT_SLICES  = u_slice0 u_slice1 u_slice2 u_slice3
FLAT_CORNERS = slow typ fast
FLAT_MODES   = func shift capture

FLAT_CORNER_slow = slow_1p08V_125C
FLAT_CORNER_typ  = typ_1p20V_25C
FLAT_CORNER_fast = fast_1p32V_m40C
FLAT_SRAM_CORNER_slow = slow_1p08V_125C
FLAT_SRAM_CORNER_typ  = typ_1p20V_25C
FLAT_SRAM_CORNER_fast = fast_1p32V_m55C
FLAT_SRAM_LIBS ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
FLAT_LEFS       = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                  $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# sign-off's skew window for a design with macros, and the floorplan's own aim
FLAT_SKEW_PCT ?= 3
FLAT_SKEW_NS  ?= 0.5
FLAT_SKEW_AIM ?= 0.3

# layouts
# Each level is read from the newest sign-off run that was made from its current
# final.def. The top falls back to its own extraction when no such run exists.
FLAT_SLICE_RUN  ?= $(shell python3 $(FLAT_SCRIPTS)/select_run.py $(PROJECT_ROOT) build/slice/final.def \
                       $(wildcard $(PROJECT_ROOT)/build/signoff/slice*))
FLAT_ENGINE_RUN ?= $(shell python3 $(FLAT_SCRIPTS)/select_run.py $(PROJECT_ROOT) build/engine/final.def \
                       $(wildcard $(PROJECT_ROOT)/build/signoff/engine*))
FLAT_EXTRACTED   = $(FLAT_BUILD)/engine-layout

flat-engine-extract: $(FLAT_EXTRACTED)/layout/final.v

$(FLAT_EXTRACTED)/layout/final.v: $(ENGINE_BUILD)/final.def $(FLAT_SCRIPTS)/extract_engine.tcl
	mkdir -p $(FLAT_EXTRACTED)
	set -o pipefail; env EXTRACT_DIR=$(FLAT_EXTRACTED) EXTRACT_DEF=$< \
	    EXTRACT_LEFS="$(FLAT_LEFS) $(ENGINE_SLICE_VIEWS)/mig_slice.lef" \
	    EXTRACT_RULES=$(PLATFORM_DIR)/IHP_rcx_patterns.rules \
	    $(foreach corner,$(FLAT_CORNERS),EXTRACT_CORNER_$(corner)=$(FLAT_CORNER_$(corner))) \
	    $(PNR_EXE) -no_init -threads $(NUM_CORES) -exit $(FLAT_SCRIPTS)/extract_engine.tcl \
	    2>&1 | tee $(FLAT_EXTRACTED)/extract.log

# $(call flat_sessions,script,modes,corners,log name)
# Runs one session for each mode and corner and fails at the end if any did.
define flat_sessions
	@slice_run="$(FLAT_SLICE_RUN)"; engine_run="$(FLAT_ENGINE_RUN)"; \
	if [ -z "$$slice_run" ]; then echo "checks: FAIL, no sign-off run of the current slice layout"; exit 1; fi; \
	if [ -z "$$engine_run" ]; then \
	    echo "checks: no sign-off run of the current engine layout, so the top is extracted here"; \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-engine-extract || exit 1; \
	    engine_run=$(FLAT_EXTRACTED); \
	fi; \
	echo "checks: slice from $$slice_run"; \
	echo "checks: top from $$engine_run"; \
	status=0; \
	for mode in $(2); do for corner in $(3); do \
	    case $$corner in slow) name=$(FLAT_CORNER_slow); sram=$(FLAT_SRAM_CORNER_slow);; \
	        typ) name=$(FLAT_CORNER_typ); sram=$(FLAT_SRAM_CORNER_typ);; \
	        fast) name=$(FLAT_CORNER_fast); sram=$(FLAT_SRAM_CORNER_fast);; esac; \
	    out=$(FLAT_BUILD)/flat/$$mode/$$name; mkdir -p $$out; \
	    env FLAT_MODE=$$mode FLAT_CORNER=$$name FLAT_OUT=$$out FLAT_SLICES="$(FLAT_SLICES)" \
	        FLAT_LEFS="$(FLAT_LEFS)" \
	        FLAT_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$$name.lib $(FLAT_SRAM_LIBS)/RM_IHPSG13_1P_512x64_c2_bm_bist_$$sram.lib" \
	        FLAT_TOP_NETLIST=$$engine_run/layout/final.v FLAT_TOP_SPEF=$$engine_run/parasitics/$$name.spef \
	        FLAT_SLICE_NETLIST=$$slice_run/layout/final.v FLAT_SLICE_SPEF=$$slice_run/parasitics/$$name.spef \
	        FLAT_SDC=$(PROJECT_ROOT)/constraints/engine_$$mode.sdc \
	        SKEW_WINDOW_PCT=$(FLAT_SKEW_PCT) SKEW_WINDOW_NS=$(FLAT_SKEW_NS) SKEW_AIM_NS=$(FLAT_SKEW_AIM) \
	        $(PNR_EXE) -no_init -threads $(NUM_CORES) -exit $(FLAT_SCRIPTS)/$(1) > $$out/$(4).log 2>&1; \
	    result=$$?; grep '^flat:' $$out/$(4).log; \
	    if [ $$result -ne 0 ]; then \
	        grep -m3 'ERROR\|^Error' $$out/$(4).log; \
	        echo "checks: $(4) FAIL in $$mode at $$name (exit $$result, see $$out/$(4).log)"; status=1; \
	    fi; \
	done; done; \
	exit $$status
endef

# flat timing across both levels
flat-timing:
	$(call flat_sessions,flat_timing.tcl,$(FLAT_MODES),$(FLAT_CORNERS),timing)

# hop slacks of the remote read
flat-remote-read:
	$(call flat_sessions,remote_read_hops.tcl,func,$(FLAT_CORNERS),hops)

# worst boundary slack of each slice copy, for the integration notes
flat-copy-slack:
	$(call flat_sessions,flat_copy_slack.tcl,$(FLAT_MODES),$(FLAT_CORNERS),copies)

# the forwarded register-port clock at its pin, for the integration notes
flat-clock-axi:
	$(call flat_sessions,flat_clock_axi.tcl,func,$(FLAT_CORNERS),clock_axi)

# clock arrival at the port registers
flat-port-skew:
	$(call flat_sessions,port_skew.tcl,$(FLAT_MODES),$(FLAT_CORNERS),skew)

# remote read latency in simulation
ifndef SIM_RUN
include $(PROJECT_ROOT)/tools/simulate.mk
endif

FLAT_RTL_DIR ?= $(PROJECT_ROOT)/rtl

remote-read-latency:
	env LATENCY_BUILD=$(FLAT_BUILD)/latency LATENCY_RTL_DIR=$(FLAT_RTL_DIR) sh $(PROJECT_ROOT)/tests/latency/run.sh

# Every check runs even after one fails.
flat-checks:
	@failed=0; \
	for step in flat-timing flat-remote-read flat-port-skew remote-read-latency; do \
	    echo "checks: $$step"; \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step; then echo "checks: $$step pass"; \
	    else echo "checks: $$step FAIL"; failed=$$((failed + 1)); fi; \
	done; \
	echo "checks: $$failed failed"; \
	test $$failed -eq 0

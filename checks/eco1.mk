# Own checks of the ECO 1 top

.PHONY: eco1-checks eco1-scan-check eco1-reset-check eco1-reset-check-rtl eco1-reset-check-synth \
        eco1-reset-check-routed eco1-flat-checks eco1-power-ratio

ECO1_ENGINE   = $(ECO1_BUILD)/engine
ECO1_NETLIST  = $(ECO1_BUILD)/synth/mig_engine.v
ECO1_DESIGN   = $(PROJECT_ROOT)/designs/engine_eco1.json
ECO1_CHECKS   = $(ECO1_BUILD)/checks
ECO1_SIMCHECK = $(ECO1_BUILD)/simcheck

# The slice is the release 1.2 slice, read from its own views and synthesis.
ECO1_SLICE_VIEWS   = $(SLICE_VIEWS)
ECO1_SLICE_NETLIST = $(SLICE_NETLIST)

# power targets of the ECO top
ECO1_POWER_FULL_MW    ?= 91
ECO1_POWER_IDLE_RATIO ?= 0.15

# $(call eco1_need,target,files)
define eco1_need
	@for file in $(2); do \
	    test -f $$file || { echo "$(1): FAIL, $$file is missing"; exit 1; }; \
	done
endef

# scan shift
# The chains are traced afresh in the ECO netlist, so the new registers count.
# The release 1.2 lengths are printed beside them when that trace is at hand.
eco1-scan-check:
	env SCAN_WORK=$(ECO1_SIMCHECK)/scan SCAN_TOP_NETLIST=$(ECO1_ENGINE)/final.v \
	    SCAN_SLICE_NETLIST=$(ECO1_SLICE_VIEWS)/mig_slice.v bash $(PROJECT_ROOT)/checks/scan_shift.sh
	@base=$(PROJECT_ROOT)/build/simcheck/scan/lengths.txt; \
	echo "$@: chain lengths of the ECO top$$(test -f $$base && echo ', release 1.2 beside them')"; \
	awk -v base=$$base 'BEGIN { while ((getline line < base) > 0) { split(line, field); old[field[1]] = field[2] } } \
	    { printf "$@:   chain %2d  %5d flops", $$1, $$2; \
	      if ($$1 in old) printf "  %5d  %+d", old[$$1], $$2 - old[$$1]; print "" }' \
	    $(ECO1_SIMCHECK)/scan/lengths.txt

# reset simulation at three levels
eco1-reset-check-rtl:
	$(call eco1_need,$@,$(ECO1_RTL_DIR)/patched)
	env RESET_WORK=$(ECO1_SIMCHECK)/reset RESET_DESIGN=$(ECO1_DESIGN) RESET_RTL_DIR=$(ECO1_RTL_DIR) \
	    bash $(PROJECT_ROOT)/checks/reset_sim.sh rtl

eco1-reset-check-synth:
	env RESET_WORK=$(ECO1_SIMCHECK)/reset RESET_TOP_NETLIST=$(ECO1_NETLIST) \
	    RESET_SLICE_NETLIST=$(ECO1_SLICE_NETLIST) bash $(PROJECT_ROOT)/checks/reset_sim.sh synth

eco1-reset-check-routed:
	env RESET_WORK=$(ECO1_SIMCHECK)/reset RESET_TOP_NETLIST=$(ECO1_ENGINE)/final.v \
	    RESET_SLICE_NETLIST=$(ECO1_SLICE_VIEWS)/mig_slice.v bash $(PROJECT_ROOT)/checks/reset_sim.sh routed

eco1-reset-check:
	@failed=0; \
	for level in rtl synth routed; do \
	    $(MAKE) --no-print-directory eco1-reset-check-$$level || failed=$$((failed + 1)); \
	done; \
	echo "$@: $$failed of 3 levels failed"; \
	test $$failed -eq 0

# flat checks
# The top is read from the newest sign-off run that records the ECO's final.def
# as its input, and the slice from its own run, as flat-checks picks it. With no
# such run of the top the check fails rather than extract the layout itself.
ECO1_DEF         = $(patsubst $(PROJECT_ROOT)/%,%,$(ECO1_ENGINE)/final.def)
ECO1_ENGINE_RUN ?= $(shell python3 $(PROJECT_ROOT)/checks/select_run.py $(PROJECT_ROOT) $(ECO1_DEF) \
                       $(wildcard $(PROJECT_ROOT)/build/signoff/engine*))

eco1-flat-checks:
	@run="$(ECO1_ENGINE_RUN)"; \
	if [ -z "$$run" ]; then echo "$@: FAIL, no sign-off run of $(ECO1_DEF) (signoff/engine_eco1.toml)"; exit 1; fi; \
	echo "$@: top from the sign-off run $$run"; \
	$(MAKE) --no-print-directory flat-checks FLAT_BUILD=$(ECO1_CHECKS) FLAT_ENGINE_RUN=$$run \
	    ENGINE_BUILD=$(ECO1_ENGINE) FLAT_RTL_DIR=$(ECO1_RTL_DIR)

# idle and full-load power
# The netlist and typical SPEF come from the ECO's hand-off views, which one
# extraction wrote, so that every net of the netlist has its parasitics.
eco1-power-ratio:
	$(call eco1_need,$@,$(ECO1_TB_DIR)/patched)
	env POWER_WORK=$(ECO1_SIMCHECK)/power POWER_TOP_NETLIST=$(ECO1_ENGINE)/views/mig_engine.v \
	    POWER_TOP_SPEF=$(ECO1_ENGINE)/views/mig_engine_typ.spef POWER_SLICE_VIEWS=$(ECO1_SLICE_VIEWS) \
	    POWER_BENCH=$(ECO1_TB_DIR)/mig_engine_tb.sv POWER_FULL_LIMIT_MW=$(ECO1_POWER_FULL_MW) \
	    POWER_IDLE_LIMIT=$(ECO1_POWER_IDLE_RATIO) bash $(PROJECT_ROOT)/checks/power_ratio.sh

# every check, each run even after one fails
ECO1_CHECK_STEPS = eco1-scan-check eco1-reset-check eco1-flat-checks eco1-power-ratio

eco1-checks:
	@start=$$(date +%s); failed=0; summary=; \
	for step in $(ECO1_CHECK_STEPS); do \
	    echo "eco1-checks: $$step"; begin=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
	    line=$$(printf 'eco1-checks: %-20s %-4s %5d s' $$step $$result $$(($$(date +%s) - begin))); \
	    echo "$$line"; summary="$$summary$$line\n"; \
	done; \
	printf "\neco1-checks: steps\n$$summary"; \
	echo "eco1-checks: $$failed failed, $$(($$(date +%s) - start)) s in all, at commit $$(git rev-parse --short HEAD)"; \
	test $$failed -eq 0

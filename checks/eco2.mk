# Own checks of the ECO 2 top

.PHONY: eco2-checks eco2-scan-check eco2-reset-check eco2-reset-check-rtl eco2-reset-check-synth \
        eco2-reset-check-routed eco2-flat-checks eco2-power-ratio eco2-review-check eco2-review-check-synth \
        eco2-review-check-routed eco2-spare-check eco2-mask-list

ECO2_DESIGN   = $(PROJECT_ROOT)/designs/engine_eco2.json
ECO2_CHECKS   = $(ECO2_BUILD)/checks
ECO2_SIMCHECK = $(ECO2_BUILD)/simcheck
PYTHON_EXE   ?= python3

# The slice is release 1.4's, read from its own views and synthesis, and the
# base of every comparison is the routed release 1.4 top.
ECO2_SLICE_VIEWS   = $(SLICE_VIEWS)
ECO2_SLICE_NETLIST = $(SLICE_NETLIST)
ECO2_BASE_NETLIST  = $(ENGINE_RESULTS)/6_final.v
ECO2_BASE_DB       = $(ENGINE_RESULTS)/6_final.odb
ECO2_BASE_GDS      = $(ENGINE_BUILD)/final.gds

# power targets of the ECO top
ECO2_POWER_FULL_MW    ?= 91
ECO2_POWER_IDLE_RATIO ?= 0.15

# tests of the review bench
ECO2_REVIEW_TESTS ?= next_frame clear_window event_edge

# $(call eco2_need,target,files)
define eco2_need
	@for file in $(2); do \
	    test -f $$file || { echo "$(1): FAIL, $$file is missing"; exit 1; }; \
	done
endef

# scan shift
# The chains are traced afresh in both netlists, so that the release 1.4
# lengths stand beside the ECO's whatever checks ran before.
eco2-scan-check:
	$(call eco2_need,$@,$(ECO2_BASE_NETLIST) $(ECO2_SLICE_VIEWS)/mig_slice.v)
	@status=0; \
	env SCAN_WORK=$(ECO2_SIMCHECK)/scan SCAN_TOP_NETLIST=$(ECO2_ENGINE)/final.v \
	    SCAN_SLICE_NETLIST=$(ECO2_SLICE_VIEWS)/mig_slice.v bash $(PROJECT_ROOT)/checks/scan_shift.sh || status=1; \
	mkdir -p $(ECO2_SIMCHECK)/scan-base; \
	echo "$@: tracing the chains of release 1.4 in $(ECO2_BASE_NETLIST)"; \
	python3 $(PROJECT_ROOT)/checks/scan_chains.py --netlist $(ECO2_SLICE_VIEWS)/mig_slice.v \
	    --netlist $(ECO2_BASE_NETLIST) --block mig_slice --top mig_engine \
	    --out $(ECO2_SIMCHECK)/scan-base/lengths.txt > $(ECO2_SIMCHECK)/scan-base/trace.log || status=1; \
	if [ -s $(ECO2_SIMCHECK)/scan/lengths.txt ] && [ -s $(ECO2_SIMCHECK)/scan-base/lengths.txt ]; then \
	    echo "$@: chain  clock  ECO 2  release 1.4"; \
	    awk -v domains="$$(sed -n 's/^export ENGINE_SCAN_CHAINS *= *//p' $(ENGINE_CONFIG))" \
	        'BEGIN { count = split(domains, field, " "); for (i = 1; i < count; i += 2) domain[field[i]] = field[i + 1] } \
	        NR == FNR { base[$$1] = $$2; next } \
	        { printf "$@: %5d  %-5s  %5d  %11s", $$1, ($$1 in domain) ? domain[$$1] : "slice", $$2, \
	              ($$1 in base) ? base[$$1] : "none"; \
	          if ($$1 in base && $$2 != base[$$1]) printf "  %+d", $$2 - base[$$1]; print "" }' \
	        $(ECO2_SIMCHECK)/scan-base/lengths.txt $(ECO2_SIMCHECK)/scan/lengths.txt; \
	else \
	    echo "$@: FAIL, the chains of one of the tops could not be traced"; status=1; \
	fi; \
	exit $$status

# reset simulation at three levels
eco2-reset-check-rtl:
	$(call eco2_need,$@,$(ECO2_RTL_DIR)/patched)
	env RESET_WORK=$(ECO2_SIMCHECK)/reset RESET_DESIGN=$(ECO2_DESIGN) RESET_RTL_DIR=$(ECO2_RTL_DIR) \
	    bash $(PROJECT_ROOT)/checks/reset_sim.sh rtl

eco2-reset-check-synth:
	env RESET_WORK=$(ECO2_SIMCHECK)/reset RESET_TOP_NETLIST=$(ECO2_NETLIST) \
	    RESET_SLICE_NETLIST=$(ECO2_SLICE_NETLIST) bash $(PROJECT_ROOT)/checks/reset_sim.sh synth

eco2-reset-check-routed:
	env RESET_WORK=$(ECO2_SIMCHECK)/reset RESET_TOP_NETLIST=$(ECO2_ENGINE)/final.v \
	    RESET_SLICE_NETLIST=$(ECO2_SLICE_VIEWS)/mig_slice.v bash $(PROJECT_ROOT)/checks/reset_sim.sh routed

eco2-reset-check:
	@failed=0; \
	for level in rtl synth routed; do \
	    $(MAKE) --no-print-directory eco2-reset-check-$$level || failed=$$((failed + 1)); \
	done; \
	echo "$@: $$failed of 3 levels failed"; \
	test $$failed -eq 0

# flat checks
# The top is read from the newest sign-off run made from the ECO's final.def,
# and the slice from its own run. With no such run of the top the check fails
# rather than extract the layout itself.
ECO2_DEF         = $(patsubst $(PROJECT_ROOT)/%,%,$(ECO2_ENGINE)/final.def)
ECO2_ENGINE_RUN ?= $(shell python3 $(PROJECT_ROOT)/checks/select_run.py $(PROJECT_ROOT) $(ECO2_DEF) \
                       $(wildcard $(PROJECT_ROOT)/build/signoff/engine*))

eco2-flat-checks:
	@run="$(ECO2_ENGINE_RUN)"; \
	if [ -z "$$run" ]; then echo "$@: FAIL, no sign-off run of $(ECO2_DEF) (signoff/engine_eco2.toml)"; exit 1; fi; \
	echo "$@: top from the sign-off run $$run"; \
	$(MAKE) --no-print-directory flat-checks FLAT_BUILD=$(ECO2_CHECKS) FLAT_ENGINE_RUN=$$run \
	    ENGINE_BUILD=$(ECO2_ENGINE) FLAT_RTL_DIR=$(ECO2_RTL_DIR)

# idle and full-load power
# The netlist and typical SPEF come from the ECO's hand-off views, which one
# extraction wrote, so that every net of the netlist has its parasitics.
eco2-power-ratio:
	$(call eco2_need,$@,$(ECO2_TB_DIR)/patched)
	env POWER_WORK=$(ECO2_SIMCHECK)/power POWER_TOP_NETLIST=$(ECO2_ENGINE)/views/mig_engine.v \
	    POWER_TOP_SPEF=$(ECO2_ENGINE)/views/mig_engine_typ.spef POWER_SLICE_VIEWS=$(ECO2_SLICE_VIEWS) \
	    POWER_BENCH=$(ECO2_TB_DIR)/mig_engine_tb.sv POWER_FULL_LIMIT_MW=$(ECO2_POWER_FULL_MW) \
	    POWER_IDLE_LIMIT=$(ECO2_POWER_IDLE_RATIO) bash $(PROJECT_ROOT)/checks/power_ratio.sh

# review bench on both ECO netlists
eco2-review-check-synth eco2-review-check-routed: eco2-review-check-%:
	$(call eco2_need,$@,$(ECO2_BENCH_DIR)/patched)
	env REVIEW_WORK=$(ECO2_SIMCHECK)/review REVIEW_BENCH=$(ECO2_BENCH_DIR)/mig_engine_review_tb.sv \
	    REVIEW_TOP_NETLIST=$(if $(filter synth,$*),$(ECO2_NETLIST),$(ECO2_ENGINE)/final.v) \
	    REVIEW_SLICE_NETLIST=$(if $(filter synth,$*),$(ECO2_SLICE_NETLIST),$(ECO2_SLICE_VIEWS)/mig_slice.v) \
	    REVIEW_TESTS="$(ECO2_REVIEW_TESTS)" bash $(PROJECT_ROOT)/checks/review_gates.sh $*

eco2-review-check:
	@failed=0; \
	for level in synth routed; do \
	    $(MAKE) --no-print-directory eco2-review-check-$$level || failed=$$((failed + 1)); \
	done; \
	echo "$@: $$failed of 2 levels failed"; \
	test $$failed -eq 0

# spare cells against release 1.4's routed database
ECO2_SPARE_CHECK = $(PROJECT_ROOT)/eco/scripts/check_spares_eco.tcl

eco2-spare-check:
	$(call eco2_need,$@,$(ECO2_SPARE_CHECK) $(ECO2_BASE_DB) $(ECO2_RESULTS)/6_final.odb)
	@mkdir -p $(ECO2_CHECKS)
	set -o pipefail; env BASE_DB=$(ECO2_BASE_DB) ECO_DB=$(ECO2_RESULTS)/6_final.odb DESIGN_CONFIG=$(ENGINE_CONFIG) \
	    $(PNR_EXE) -no_init -exit -threads $(NUM_CORES) $(ECO2_SPARE_CHECK) 2>&1 | tee $(ECO2_CHECKS)/spares.log

# layers whose masks differ from release 1.4's
ECO2_MASK_LIST = $(PROJECT_ROOT)/checks/mask_list.py

eco2-mask-list:
	$(call eco2_need,$@,$(ECO2_MASK_LIST) $(ECO2_BASE_GDS) $(ECO2_ENGINE)/final.gds)
	@mkdir -p $(ECO2_CHECKS)
	set -o pipefail; $(PYTHON_EXE) $(ECO2_MASK_LIST) $(ECO2_BASE_GDS) $(ECO2_ENGINE)/final.gds \
	    2>&1 | tee $(ECO2_CHECKS)/mask_list.log

# The ECO's own checks on faulty inputs: each must fail. The timing check of
# the changed pins is run with a hold limit that no path meets.
.PHONY: eco2-bad-inputs

eco2-bad-inputs:
	@mkdir -p $(ECO2_CHECKS)
	@status=0; \
	env PNR_EXE=$(PNR_EXE) DESIGN_CONFIG=$(ENGINE_CONFIG) SPARE_ECO_DIR=$(ECO2_CHECKS)/spare_bad \
	    bash $(PROJECT_ROOT)/tests/eco/spares_bad_input.sh $(ECO2_SPARE_CHECK) $(ECO2_BASE_DB) || status=1; \
	env PYTHON_EXE=$(PYTHON_EXE) bash $(PROJECT_ROOT)/tests/eco/mask_bad_input.sh $(ECO2_BASE_GDS) || status=1; \
	if $(MAKE) --no-print-directory eco2-paths ECO2_PATH_HOLD=5.0 > $(ECO2_CHECKS)/paths_bad.log 2>&1; then \
	    echo "$@: FAIL, the timing check of the changed pins passed with a hold limit of 5 ns"; status=1; \
	else \
	    echo "$@: pass, the timing check of the changed pins fails with a hold limit of 5 ns"; \
	fi; \
	exit $$status

# every check, each run even after one fails
ECO2_CHECK_STEPS = eco2-scan-check eco2-reset-check eco2-flat-checks eco2-paths eco2-power-ratio eco2-review-check \
                   eco2-spare-check eco2-mask-list eco2-bad-inputs

eco2-checks:
	@start=$$(date +%s); failed=0; summary=; \
	for step in $(ECO2_CHECK_STEPS); do \
	    echo "eco2-checks: $$step"; begin=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
	    line=$$(printf 'eco2-checks: %-20s %-4s %5d s' $$step $$result $$(($$(date +%s) - begin))); \
	    echo "$$line"; summary="$$summary$$line\n"; \
	done; \
	printf "\neco2-checks: steps\n$$summary"; \
	echo "eco2-checks: $$failed failed, $$(($$(date +%s) - start)) s in all, at commit $$(git rev-parse --short HEAD)"; \
	test $$failed -eq 0

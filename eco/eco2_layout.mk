# ECO 2 layout stages on the routed release 1.4 top

ECO2_BUILD    ?= $(PROJECT_ROOT)/build/eco2
ECO2_LAYOUT    = $(ECO2_BUILD)/layout
ECO2_ENGINE    = $(ECO2_BUILD)/engine
ECO2_RESULTS   = $(ECO2_ENGINE)/results/ihp-sg13g2/engine/base
ECO2_SCRIPTS   = $(PROJECT_ROOT)/eco/scripts
ECO2_START     = $(ENGINE_RESULTS)/6_final.odb
ECO2_HELD      = Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
ECO2_LEFS      = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                 $(PLATFORM_DIR)/lef/$(SLICE_SRAM).lef $(ENGINE_SLICE_VIEWS)/mig_slice.lef

# The spare gate of the register file's domain, and the spare flip-flop that
# the change leaves out (specification, Metal-only ECO 2).
ECO2_SPARE_GATE = spare_c00_slgcp_1_0
ECO2_SKIP       = spare_c00_sdfrbpq_1_1

# The patch stage tries at most this many times, each time passing over a
# spare whose pin the router found shut in by held wire.
ECO2_TRIES ?= 8

# New wire keeps this far (um) from held clock wire, about one track, so that
# it adds no coupling to the clock trees.
ECO2_CLOCK_CLEARANCE ?= 0.5

.PHONY: eco2-layout eco2-final eco2-views eco2-picture

ECO2_ENV = ECO_WORK=$(ECO2_LAYOUT) ECO_HELD_LAYERS="$(ECO2_HELD)" ECO_LEFS="$(ECO2_LEFS)" \
           ECO_CLOCK_CLEARANCE=$(ECO2_CLOCK_CLEARANCE)

# Patch from spares, trim the wire that lost pins, then route the touched nets
# in two passes with every other wire held, and splice the routes back.
eco2-layout: $(ECO2_LAYOUT)/3_eco.odb

$(ECO2_LAYOUT)/3_eco.odb: $(ECO2_START) $(ECO2_SCRIPTS)/eco2_patch.tcl $(ECO2_SCRIPTS)/eco2_route.tcl \
    $(ECO2_SCRIPTS)/eco2_def.py $(ECO2_SCRIPTS)/eco2_finish.tcl $(ENGINE_SLICE_VIEWS)/mig_slice.lef
	rm -rf $(ECO2_LAYOUT)
	mkdir -p $(ECO2_LAYOUT)
	set -o pipefail; cd $(ECO2_LAYOUT) && export $(ECO2_ENV) && : > shut_in.txt && \
	for try in $$(seq 1 $(ECO2_TRIES)); do \
	    echo "eco2: try $$try, spares passed over: $(ECO2_SKIP) $$(cat shut_in.txt)"; \
	    env ECO_START_DB=$(ECO2_START) ECO_SPARE_GATE=$(ECO2_SPARE_GATE) ECO_SKIP_SPARES="$(ECO2_SKIP) $$(cat shut_in.txt)" \
	        SPARE_PREFIX=$$(sed -n 's/^export SPARE_PREFIX *= *//p' $(ENGINE_CONFIG)) \
	        $(PNR_EXE) -no_init -exit -threads $(NUM_CORES) $(ECO2_SCRIPTS)/eco2_patch.tcl > patch.log 2>&1 || { tail -5 patch.log; exit 1; }; \
	    grep '^patch: ' patch.log | grep -v '^patch:   '; \
	    python3 $(ECO2_SCRIPTS)/eco2_def.py trim 1_patch.def pins.tsv 1_trim.def || exit 1; \
	    shut=""; \
	    for pass in kept again; do \
	        input=$$([ $$pass = kept ] && echo 1_trim.def || echo 1_kept.def); \
	        output=$$([ $$pass = kept ] && echo 1_kept.def || echo 2_route.def); \
	        if ! env ECO_ROUTE_PASS=$$pass ECO_ROUTE_INPUT=$$input \
	            $(PNR_EXE) -no_init -exit -threads $(NUM_CORES) $(ECO2_SCRIPTS)/eco2_route.tcl > route_$$pass.log 2>&1; then \
	            shut=$$(grep -o 'No access point for [^ /]*' route_$$pass.log | head -1 | awk '{print $$5}'); \
	            [ -n "$$shut" ] || { grep 'route:\|ERROR' route_$$pass.log; exit 1; }; \
	            echo "eco2: pass $$pass, a pin of $$shut is shut in"; \
	            echo $$shut >> shut_in.txt; \
	            break; \
	        fi; \
	        grep 'route:\|violations =\|DRT-99' route_$$pass.log; \
	        python3 $(ECO2_SCRIPTS)/eco2_def.py splice $$input nets.tsv 2_route_$$pass.def $$pass $$output || exit 1; \
	    done; \
	    [ -n "$$shut" ] || break; \
	    [ $$try -lt $(ECO2_TRIES) ] || { echo "eco2: FAIL, no route after $(ECO2_TRIES) tries"; exit 1; }; \
	done
	set -o pipefail; cd $(ECO2_LAYOUT) && env $(ECO2_ENV) $(PNR_EXE) -no_init -exit -threads $(NUM_CORES) \
	    $(ECO2_SCRIPTS)/eco2_finish.tcl 2>&1 | tee finish.log

# The ECO database enters the layout flow as its fill stage, whose final report
# and GDS merge then run as for the release 1.4 top.
$(ECO2_RESULTS)/6_1_fill.odb: $(ECO2_LAYOUT)/3_eco.odb
	mkdir -p $(dir $@)
	cp $(ENGINE_RESULTS)/5_route.sdc $(ENGINE_RESULTS)/6_1_fill.sdc $(dir $@)
	cp $< $@

$(ECO2_RESULTS)/6_final.odb: $(ECO2_RESULTS)/6_1_fill.odb
	$(call layout,$(ENGINE_CONFIG),$(ECO2_ENGINE),$(ECO2_RESULTS),$(ENGINE_NETLIST),$(ENGINE_STAGES),do-6_final.sdc do-6_report do-gds)

eco2-final: $(ECO2_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory ENGINE_BUILD=$(ECO2_ENGINE) ECO2_START=$(ECO2_START) $(ECO2_ENGINE)/final.def $(ECO2_ENGINE)/final.gds
	cp $(ECO2_RESULTS)/6_final.odb $(ECO2_ENGINE)/final.odb
	cp $(ECO2_RESULTS)/6_final.v $(ECO2_ENGINE)/final.v
	cp $(ECO2_RESULTS)/6_final.sdc $(ECO2_ENGINE)/final.sdc

# hand-off views of the ECO top, written as the release 1.4 top's
eco2-views: eco2-final
	$(MAKE) --no-print-directory ENGINE_BUILD=$(ECO2_ENGINE) ECO2_START=$(ECO2_START) $(ECO2_ENGINE)/views/manifest.txt

eco2-picture: eco2-final
	$(MAKE) --no-print-directory ENGINE_BUILD=$(ECO2_ENGINE) ECO2_START=$(ECO2_START) ENGINE_PICTURE=$(ECO2_ENGINE)/final.png engine-picture

# Setup at the slow corner and hold at the fast one, in both modes, at every
# pin whose path the change made, with the parasitics of the ECO's sign-off
# run.
ECO2_PATH_RUN ?= $(shell python3 $(PROJECT_ROOT)/checks/select_run.py $(PROJECT_ROOT) \
                     $(patsubst $(PROJECT_ROOT)/%,%,$(ECO2_ENGINE)/final.def) $(wildcard $(PROJECT_ROOT)/build/signoff/engine*))
ECO2_PATH_CASES = slow:func fast:func fast:shift
ECO2_PATH_SETUP ?= 0.25
ECO2_PATH_HOLD  ?= 0.05

.PHONY: eco2-paths

eco2-paths:
	@run="$(ECO2_PATH_RUN)"; \
	if [ -z "$$run" ]; then echo "$@: FAIL, no sign-off run of the ECO top"; exit 1; fi; \
	test -s $(ECO2_LAYOUT)/paths.txt || { echo "$@: FAIL, $(ECO2_LAYOUT)/paths.txt is missing"; exit 1; }; \
	echo "$@: parasitics and constraints from the sign-off run $$run"; \
	status=0; \
	for case in $(ECO2_PATH_CASES); do \
	    corner=$${case%%:*}; mode=$${case##*:}; \
	    case $$corner in slow) name=$(SLICE_CORNER_slow);; fast) name=$(SLICE_CORNER_fast);; esac; \
	    env PATHS_CORNER=$$corner PATHS_MODE=$$mode \
	        PATHS_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$$name.lib $(ENGINE_SLICE_VIEWS)/mig_slice_$$corner.lib" \
	        PATHS_DB=$(ECO2_RESULTS)/6_final.odb PATHS_SDC=$(PROJECT_ROOT)/constraints/engine_$$mode.sdc \
	        PATHS_SPEF=$$run/parasitics/$$name.spef PATHS_PINS="$$(cat $(ECO2_LAYOUT)/paths.txt)" \
	        PATHS_SETUP=$(ECO2_PATH_SETUP) PATHS_HOLD=$(ECO2_PATH_HOLD) \
	        $(PNR_EXE) -no_init -exit -threads $(NUM_CORES) $(ECO2_SCRIPTS)/eco2_paths.tcl > $(ECO2_LAYOUT)/paths_$${corner}_$${mode}.log 2>&1 \
	        || status=1; \
	    grep '^paths: \|ERROR' $(ECO2_LAYOUT)/paths_$${corner}_$${mode}.log; \
	done; \
	exit $$status

# the register file's region, with the wire that the change added in red
ECO2_REGION ?= 1020 1390 1560 1600

.PHONY: eco2-region-picture

eco2-region-picture: $(ECO2_ENGINE)/final.gds
	$(PYTHON_EXE) $(ECO2_SCRIPTS)/eco2_picture.py $(ENGINE_BUILD)/final.gds $< $(ECO2_ENGINE)/region.png $(ECO2_REGION)

# Equivalence check

EQUIV_EXE    ?= eqcheck
EQUIV_BUDGET ?= 900
EQUIV_LIBS    = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
PDK_ROOT     ?= /opt/pdk
EQUIV_MODELS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

comma := ,
space := $(subst ,, )

# $(call design_field,design json,key) and $(call design_clocks,design json)
design_field  = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))[sys.argv[2]] or ""; print(" ".join(value) if isinstance(value, list) else value)' $(1) $(2))
design_clocks = $(shell python3 -c 'import json, sys; print(" ".join(clock["port"] for clock in json.load(open(sys.argv[1]))["clocks"]))' $(1))
quoted_list   = $(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))

# $(call prove_equal,design json,placed database,work folder,held inputs,removed outputs)
# The checker refuses paths through a symbolic link and inputs in its own folder, so
# every step runs in the physical work folder (cd -P) and the inputs go into in/.
# Macros are black boxes, compared at their pins, with ports from the kit's models.
define prove_equal
	mkdir -p $(3)
	cd -P $(3) && rm -rf in out && mkdir in out

	@echo "equivalence: reference of $(call design_field,$(1),top) from $(1) in $$(cd -P $(3) && pwd)"
	cd -P $(3) && set -o pipefail && $(SYNTH_EXE) ref --top $(call design_field,$(1),top) \
	    $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(call design_field,$(1),macros)) \
	    $(addprefix --remove-port ,$(5)) --threads $(NUM_CORES) \
	    -o in/reference.v --findings in/reference.findings \
	    $(addprefix $(PROJECT_ROOT)/,$(call design_field,$(1),files)) \
	    $(foreach macro,$(call design_field,$(1),macros),$(EQUIV_MODELS)/$(macro).v) 2>&1 | tee reference.log

	@echo "equivalence: netlists from $(2)"
	cd -P $(3) && set -o pipefail && env EQUIV_DB=$(2) EQUIV_REMOVE="$(5)" \
	    $(PNR_EXE) -no_init -exit $(PROJECT_ROOT)/tools/equivalence.tcl 2>&1 | tee netlist.log

	sed -e "s|@TOP@|$(call design_field,$(1),top)|" \
	    -e "s|@LIBERTY@|$(call quoted_list,$(EQUIV_LIBS))|" \
	    -e "s|@CLOCKS@|$(call quoted_list,$(call design_clocks,$(1)))|" \
	    -e "s|@CONSTANTS@|$(subst =,: ,$(subst $(space),$(comma)$(space),$(strip $(4))))|" \
	    -e "s|@THREADS@|$(NUM_CORES)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
	    $(PROJECT_ROOT)/tools/equivalence.yaml.in > $(3)/job.yaml

	@echo "equivalence: proving, at most $(EQUIV_BUDGET) s"
	cd -P $(3) && set -o pipefail && $(EQUIV_EXE) --config job.yaml 2>&1 | tee equivalence.log
endef

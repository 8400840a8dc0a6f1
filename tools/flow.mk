# Tools of the build

SHELL := /bin/bash

SYNTH_EXE   ?= gatesyn
PNR_EXE     ?= /usr/local/bin/laypnr
PICTURE_EXE ?= openroad
FLOW_HOME   ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2

# the layout flow's hook for timing repair on routed, extracted wires
export ROUTED_REPAIR_TCL = $(PROJECT_ROOT)/tools/routed_repair.tcl

# $(call synthesize,top,rtl files,sdc,macros,out folder,reset inputs)
define synthesize
	mkdir -p $(5)
	set -o pipefail; env SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_MACROS="$(4)" SYNTH_OUT=$(5) SYNTH_RESETS="$(6)" \
	    PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
	    SYNTH_GATE_CELL=$(CLOCK_GATE_CELL) SYNTH_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) \
	    DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold" \
	    $(SYNTH_EXE) $(PROJECT_ROOT)/tools/synth.tcl 2>&1 | tee $(5)/synth.log
endef

# $(call layout,config,work folder,results folder,netlist,extra make file,targets)
# The flow's own synthesis step is bypassed: its netlist comes from synthesize.
define layout
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(5) \
	    DESIGN_CONFIG=$(1) WORK_HOME=$(2) FLOW_HOME=$(FLOW_HOME) \
	    OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) SYNTH_NETLIST_FILES=$(4) \
	    -o $(3)/1_1_yosys_canonicalize.rtlil $(6)
endef

# $(call write_def,database,def,libraries)
define write_def
	printf 'read_db %s\nwrite_def %s\n' $(1) $(2) > $(2).tcl
	$(PNR_EXE) -no_init -exit $(2).tcl
endef

# $(call picture,def,png,lefs)
define picture
	printf '%s\n' $(foreach lef,$(3),'read_lef $(lef)') 'read_def $(1)' \
	    'save_image -width 480 $(2)' > $(2).tcl
	QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -no_init -exit $(2).tcl
endef

# Engine synthesis
#
# The top is built by gatesyn from commands on its command line: read_rtl keeps
# mig_slice as a black box, and the slice's slow Liberty view, where one is given,
# times the paths to its pins. The band's units in ENGINE_KEPT_MODULES keep their
# borders, so that their cells carry the unit's name for the placement regions.
# The policies follow tools/synth.tcl.

# $(call synthesize_engine,rtl files,sdc files,slice liberty,out folder,netlist)
define synthesize_engine
	mkdir -p $(4)
	set -o pipefail; $(SYNTH_EXE) -e 'puts "synth: reading libraries"' \
	    'set_thread_count $(NUM_CORES)' \
	    'read_liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(3)' \
	    'read_lef -tech $(PLATFORM_DIR)/lef/sg13g2_tech.lef' \
	    'read_lef -library $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef' \
	    'set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dfrbpq_2}' \
	    'set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port' \
	    'set_port_buffer sg13g2_buf_1' \
	    'set_register_policy keep' \
	    'set_keep_registers' \
	    'set_keep_hierarchy $(ENGINE_KEPT_MODULES)' \
	    $(if $(filter-out 0,$(CLOCK_GATE_MIN_BITS)),'set_clock_gating -cells $(CLOCK_GATE_CELL) -min_bits $(CLOCK_GATE_MIN_BITS) $(addprefix -except ,$(ENGINE_CLOCK_GATE_EXCEPT))') \
	    'set_reset_inputs {rst_core_n rst_acq_n rst_axi_n}' \
	    'puts "synth: reading $(words $(1)) source files"' \
	    'read_rtl -top mig_engine -blackbox mig_slice $(1)' \
	    $(foreach sdc,$(2),'read_sdc -read_dir /opt/signoff $(sdc)') \
	    'puts "synth: building mig_engine"' \
	    'synthesize' \
	    'write_netlist $(5)' \
	    'report_design_area > $(4)/area.rpt' \
	    'report_cell_usage -flat > $(4)/cells.rpt' \
	    'report_estimate -path_count 20 > $(4)/estimate.rpt' \
	    'report_checks -path_count 20 -group_path_count 20 > $(4)/paths.rpt' \
	    'report_results > $(4)/results.rpt' \
	    'puts "synth: wrote $(5)"' 2>&1 | tee $(4)/synth.log
endef

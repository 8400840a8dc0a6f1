# Stage inputs that the stock flow does not track

# A new slice view restarts the top where its LEF and Liberty are first read.
$(RESULTS_DIR)/1_synth.odb: $(SLOW_LIB_FILES) $(FAST_LIB_FILES)
$(RESULTS_DIR)/2_1_floorplan.odb: $(DESIGN_CONFIG) $(MAKE_TRACKS) $(IO_CONSTRAINTS) $(PIN_PLAN) $(ADDITIONAL_LEFS) $(LAYER_PARASITICS_FILE) \
    $(POST_FLOORPLAN_TCL) $(FLOW_SCRIPTS)/scan_swap.tcl
$(RESULTS_DIR)/2_2_floorplan_macro.odb: $(MACRO_PLACEMENT_TCL)
$(RESULTS_DIR)/2_3_floorplan_tapcell.odb: $(TAPCELL_TCL)
$(RESULTS_DIR)/2_4_floorplan_pdn.odb: $(PDN_TCL)
$(RESULTS_DIR)/3_1_place_gp_skip_io.odb: $(PRE_GLOBAL_PLACE_SKIP_IO_TCL) $(POST_GLOBAL_PLACE_SKIP_IO_TCL)
$(RESULTS_DIR)/3_2_place_iop.odb: $(PRE_IO_PLACEMENT_TCL) $(PIN_PLAN) $(FLOW_SCRIPTS)/pin_plan.tcl
$(RESULTS_DIR)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL)
$(RESULTS_DIR)/4_1_cts.odb: $(ENGINE_FLOW)/tree.mk $(PRE_CTS_TCL) $(POST_CTS_TCL)
$(RESULTS_DIR)/5_1_grt.odb: $(ENGINE_FLOW)/route.mk $(POST_GLOBAL_ROUTE_TCL)
$(RESULTS_DIR)/5_2_route.odb: $(POST_DETAIL_ROUTE_TCL) $(ROUTED_REPAIR_TCL) $(ENGINE_SHIFT_SDC)

# Stage inputs that the stock flow does not track

$(RESULTS_DIR)/1_synth.odb: $(POST_SYNTH_TCL)
$(RESULTS_DIR)/2_1_floorplan.odb: $(DESIGN_CONFIG) $(POST_FLOORPLAN_TCL) $(MAKE_TRACKS) $(FASTROUTE_TCL) $(LAYER_PARASITICS_FILE) \
    $(FLOW_SCRIPTS)/scan_swap.tcl $(FLOW_SCRIPTS)/check_setup.tcl
$(RESULTS_DIR)/2_2_floorplan_macro.odb: $(POST_MACRO_PLACE_TCL)
$(RESULTS_DIR)/2_4_floorplan_pdn.odb: $(POST_PDN_TCL)
$(RESULTS_DIR)/3_1_place_gp_skip_io.odb: $(POST_GLOBAL_PLACE_SKIP_IO_TCL)
$(RESULTS_DIR)/3_2_place_iop.odb: $(PRE_IO_PLACEMENT_TCL) $(PIN_PLAN) $(FLOW_SCRIPTS)/pin_plan.tcl
$(RESULTS_DIR)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(FLOW_SCRIPTS)/spares.tcl $(FLOW_SCRIPTS)/check_setup.tcl
$(RESULTS_DIR)/3_5_place_dp.odb: $(POST_DETAIL_PLACE_TCL)
$(RESULTS_DIR)/4_1_cts.odb: $(SLICE_FLOW)/tree.mk $(PRE_CTS_TCL) $(POST_CTS_TCL)
$(RESULTS_DIR)/5_1_grt.odb: $(SLICE_FLOW)/route.mk $(POST_GLOBAL_ROUTE_TCL)
$(RESULTS_DIR)/5_2_route.odb: $(POST_DETAIL_ROUTE_TCL) $(ROUTED_REPAIR_TCL) $(SLICE_SHIFT_SDC)

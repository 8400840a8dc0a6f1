# Stage inputs that the stock flow does not track

$(RESULTS_DIR)/2_1_floorplan.odb: $(DESIGN_CONFIG) $(MAKE_TRACKS) $(IO_CONSTRAINTS) $(ADDITIONAL_LEFS) \
    $(POST_FLOORPLAN_TCL) $(FLOW_SCRIPTS)/scan_swap.tcl
$(RESULTS_DIR)/2_2_floorplan_macro.odb: $(MACRO_PLACEMENT_TCL)
$(RESULTS_DIR)/2_4_floorplan_pdn.odb: $(PDN_TCL)
$(RESULTS_DIR)/3_1_place_gp_skip_io.odb: $(PRE_GLOBAL_PLACE_SKIP_IO_TCL) $(POST_GLOBAL_PLACE_SKIP_IO_TCL)

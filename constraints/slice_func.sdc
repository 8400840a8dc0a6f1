# Slice, functional mode

# clk_core
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# Hold test_mode low: the test clocks and reset bypasses are off in functional operation.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low: scan shifting is timed in shift mode. The layout flow sets
# SLICE_SCAN_FREE to leave it free, so that shift paths also get hold repair.
if {![info exists ::env(SLICE_SCAN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
# Leave the clock port undriven when the slice's timing views are written, so
# that the driver's delay is not counted into every arc of the views.
if {![info exists ::env(SLICE_VIEW_SDC)]} {
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk_core]
}
set_load 0.05 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# crossbar master port
set_output_delay {*}$outside -max 5.0 [get_ports xm_req_*]
set_output_delay {*}$outside -min 0.0 [get_ports xm_req_*]
set_input_delay {*}$outside -max 5.0 [get_ports xm_rsp_*]
set_input_delay {*}$outside -min 0.1 [get_ports xm_rsp_*]

# crossbar slave port
set_input_delay {*}$outside -max 5.0 [get_ports xs_req_*]
set_input_delay {*}$outside -min 0.1 [get_ports xs_req_*]
set_output_delay {*}$outside -max 5.0 [get_ports xs_rsp_*]
set_output_delay {*}$outside -min 0.0 [get_ports xs_rsp_*]

# sequencer
set_input_delay {*}$outside -max 5.0 [get_ports {ctl_run ctl_valid ctl_op[*] ctl_first ctl_array ctl_coef_* ctl_phase* ctl_scale[*]}]
set_input_delay {*}$outside -min 0.1 [get_ports {ctl_run ctl_valid ctl_op[*] ctl_first ctl_array ctl_coef_* ctl_phase* ctl_scale[*]}]
set_output_delay {*}$outside -max 5.0 [get_ports ctl_done]
set_output_delay {*}$outside -min 0.0 [get_ports ctl_done]

# quadrant number
set_input_delay {*}$outside -max 5.0 [get_ports slice_id[*]]
set_input_delay {*}$outside -min 0.1 [get_ports slice_id[*]]

# core reset, which reaches every register's reset pin through the slice's own tree
set_input_delay {*}$outside -max 2.5 [get_ports rst_core_n]
set_input_delay {*}$outside -min 0.1 [get_ports rst_core_n]

# scan
set_input_delay {*}$outside -max 1.667 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 1.667 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]

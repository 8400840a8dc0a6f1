# Slice, scan shift mode

# shift clock
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# Hold test_mode high: shift runs on the test clocks with the reset bypasses on.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk_core]
set_load 0.05 [all_outputs]

# port budgets, 20% of the period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set budget [expr {0.2 * 40.0}]

# scan chains
set_input_delay {*}$outside -max $budget [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max $budget [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]

# functional ports, which keep their registers' outputs and inputs during shift
set functional_inputs [get_ports {rst_core_n slice_id[*] ctl_run ctl_valid ctl_op[*] ctl_first ctl_array
    ctl_coef_* ctl_phase* ctl_scale[*] xm_rsp_* xs_req_*}]
set functional_outputs [get_ports {ctl_done xm_req_* xs_rsp_*}]
set_input_delay {*}$outside -max $budget $functional_inputs
set_input_delay {*}$outside -min 0.0 $functional_inputs
set_output_delay {*}$outside -max $budget $functional_outputs
set_output_delay {*}$outside -min 0.0 $functional_outputs

# Engine, scan capture

# test clock
# Capture is timed by the project's own flat check, since sign-off times only
# func and shift. It runs at the shift clock with every domain on clk_core, so
# the acquisition, core and register-port paths that are crossings in func
# become paths of one clock through different tree branches, and their hold is
# checked here.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# test controls
# Hold test_mode high: clk_core reaches every flop through the test multiplexers,
# and the reset inputs bypass their synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en low: every flop takes its functional input and every clock gate
# follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_acq}]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports img_*]

# port budgets, 20% of the period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set budget [expr {0.2 * 40.0}]

# scan chains
set_input_delay {*}$outside -max $budget [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max $budget [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]

# functional ports
# With the synchronizers bypassed, the reset inputs are plain inputs on clk_core.
# clk_axi carries the divider register's output as data, and clk_acq, which the
# test multiplexer shuts out, is given an input budget like any other port.
set functional_inputs [get_ports {clk_acq rst_core_n rst_acq_n rst_axi_n acq_valid acq_data[*] acq_first acq_last
    img_ready axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid
    axi_araddr[*] axi_rready}]
set functional_outputs [get_ports {acq_ready img_valid img_data[*] img_last clk_axi axi_rst_n axi_awready
    axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] axi_irq}]
set_input_delay {*}$outside -max $budget $functional_inputs
set_input_delay {*}$outside -min 0.0 $functional_inputs
set_output_delay {*}$outside -max $budget $functional_outputs
set_output_delay {*}$outside -min 0.0 $functional_outputs

# Engine, functional mode

# clk_core
create_clock -name clk_core -period 8.333 [get_ports clk_core]

# clk_acq
create_clock -name clk_acq -period 25.0 [get_ports clk_acq]

# test controls
# Hold test_mode low: the test clock multiplexers pass the functional clocks and
# the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low: scan shifting is timed in shift mode. The layout flow sets
# ENGINE_SCAN_FREE to leave it free, so that shift paths also get hold repair.
if {![info exists ::env(ENGINE_SCAN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# clk_axi_int
# Define the divided clock on the test multiplexer after the divider, not on the
# divider's own output, where the tree builder fails.
create_generated_clock -name clk_axi_int -source [get_ports clk_core] -divide_by 2 \
    [get_pins -of_objects [get_cells u_axi_clock_mux.u_mux] -filter "direction == output"]

# clk_axi
# The forwarded clock leaves through its own buffer, straight from the divider.
create_generated_clock -name clk_axi -source [get_ports clk_core] -divide_by 2 [get_ports clk_axi]

# test clock arcs
# Disable the clk_core arc of both test multiplexers. Case analysis already blocks
# it for timing, but the check for registers with several clocks does not follow
# case analysis and would see clk_core on every acquisition and register-port flop.
set_disable_timing -from A1 -to X [get_cells {u_acq_clock_mux.u_mux u_axi_clock_mux.u_mux}]

# uncertainty
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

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

# port budgets
source /opt/signoff/sdc.tcl

# acquisition link
set outside [at_mean_arrival clk_acq]
set_input_delay {*}$outside -max 10.0 [get_ports {acq_valid acq_data[*] acq_first acq_last}]
set_input_delay {*}$outside -min 0.0 [get_ports {acq_valid acq_data[*] acq_first acq_last}]
set_output_delay {*}$outside -max 10.0 [get_ports acq_ready]
set_output_delay {*}$outside -min 0.0 [get_ports acq_ready]

# image port
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 4.6 [get_ports img_ready]
set_input_delay {*}$outside -min 0.0 [get_ports img_ready]
set_output_delay {*}$outside -max 4.6 [get_ports {img_valid img_data[*] img_last}]
set_output_delay {*}$outside -min 0.0 [get_ports {img_valid img_data[*] img_last}]

# scan ports, 20% of the period of each chain's clock
# The top's chain 16 holds the acquisition flops and chain 17 the register-port
# flops, so their ports count against those clocks. The other chains are on clk_core.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 18 19}
set chain_inputs [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set chain_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$outside -max 1.667 [concat [get_ports scan_en] $chain_inputs]
set_input_delay {*}$outside -min 0.0 [concat [get_ports scan_en] $chain_inputs]
set_output_delay {*}$outside -max 1.667 $chain_outputs
set_output_delay {*}$outside -min 0.0 $chain_outputs

set outside [at_mean_arrival clk_acq]
set_input_delay {*}$outside -max 5.0 [get_ports {scan_in[16]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$outside -max 5.0 [get_ports {scan_out[16]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[16]}]
set outside [at_mean_arrival clk_axi_int]
set_input_delay {*}$outside -max 3.334 [get_ports {scan_in[17]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[17]}]
set_output_delay {*}$outside -max 3.334 [get_ports {scan_out[17]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[17]}]

# register port
# The master samples on the forwarded clock, so these budgets count from clk_axi at its port.
set outside [at_mean_arrival clk_axi]
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready
    axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_rst_n axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready
    axi_rvalid axi_rdata[*] axi_rresp[*] axi_irq}]
set_input_delay {*}$outside -max 8.3 $axi_inputs
set_input_delay {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max 8.3 $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

# crossings
# Every crossing enters a two-flop synchronizer, whose first stage is the register
# meta. Bound each path into a first stage to one core period, without clock
# latency, and drop its hold check, since the two clocks have no fixed phase.
set first_stages {}
foreach register [all_registers -cells] {
    if {[regexp {[./]meta(\[[0-9]+\])?(\$[^./]*)?$} [get_full_name $register]]} {
        lappend first_stages {*}[get_pins -of_objects $register -filter "lib_pin_name == D"]
    }
}

# The reset inputs are asserted at any time and reach only their synchronizers.
# Each gets a zero delay on its synchronizer's clock, so that its path is timed at
# all, and the bound replaces the relation to that clock.
set reset_inputs [get_ports {rst_core_n rst_acq_n rst_axi_n}]
set_input_delay 0.0 -clock clk_core [get_ports {rst_core_n rst_axi_n}]
set_input_delay 0.0 -clock clk_acq [get_ports rst_acq_n]
set_max_delay 8.333 -ignore_clock_latency -from $reset_inputs -to $first_stages
set_false_path -hold -from $reset_inputs -to $first_stages

# Gray pointers and reset flags between clk_acq and the core clocks.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks {clk_acq clk_core}] -to $first_stages
set_false_path -hold -from [get_clocks {clk_acq clk_core}] -to $first_stages

# FIFO words
# The core reads an entry only once the write pointer past it has crossed its
# synchronizer, two core cycles after the write at the least, so a bound of one
# period keeps the word ahead of its pointer.
set entries {}
foreach register [all_registers -cells] {
    if {[regexp {[./]entries\[[0-9]+\]} [get_full_name $register]]} {
        lappend entries $register
    }
}
set_max_delay 8.333 -ignore_clock_latency -from $entries -to [get_clocks clk_core]
set_false_path -hold -from $entries -to [get_clocks clk_core]

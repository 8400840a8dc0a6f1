# Engine timing, one corner a session

# A divided or forwarded clock mixes corners when several are loaded, so the
# register port and its clocks are judged with one corner's libraries alone.
set corner $::env(TIMING_CORNER)
set out $::env(TIMING_DIR)
file mkdir $out
puts "timing: reading $::env(TIMING_DB) for the $corner corner"
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(TIMING_DB)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Summary
set file [file join $out $corner.rpt]
report_worst_slack -max > $file
report_worst_slack -min >> $file
report_clock_latency -digits 3 >> $file

# Register port against the forwarded clock
set axi_inputs [get_ports {axi_aw* axi_w* axi_b* axi_ar* axi_rready}]
set axi_outputs [get_ports {axi_rst_n axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*]
    axi_rresp[*] axi_irq}]
foreach delay {max min} {
    report_checks -path_delay $delay -from $axi_inputs -format full_clock_expanded -digits 3 >> $file
    report_checks -path_delay $delay -to $axi_outputs -format full_clock_expanded -digits 3 >> $file
}

# Core and register-port domains
foreach {from to} {clk_core clk_axi_int clk_axi_int clk_core} {
    foreach delay {max min} {
        report_checks -path_delay $delay -from [get_clocks $from] -to [get_clocks $to] -format end \
            -group_path_count 5 -digits 3 >> $file
    }
}
puts "timing: wrote $file"

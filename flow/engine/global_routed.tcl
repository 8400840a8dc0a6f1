# Globally routed engine reports

# Setup is worst at the slow corner and hold at the fast one.
set reports $::env(REPORTS_DIR)
estimate_parasitics -global_routing
report_worst_slack -max > $reports/5_slack.rpt
report_tns >> $reports/5_slack.rpt
report_worst_slack -min >> $reports/5_slack.rpt
report_clock_latency >> $reports/5_slack.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} > $reports/5_slow_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 > $reports/5_fast_hold_paths.rpt
source $::env(FLOW_SCRIPTS)/report_utilization.tcl
puts "global route: reports in $reports"

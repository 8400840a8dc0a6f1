# Placed slice checks and reports

source $::env(FLOW_SCRIPTS)/check_supplies.tcl

# Setup is worst at the slow corner and hold at the fast one, so the all-corner
# figures are those of the run record.
set reports $::env(REPORTS_DIR)
estimate_parasitics -placement
report_worst_slack -max > $reports/3_slack.rpt
report_tns >> $reports/3_slack.rpt
report_worst_slack -min >> $reports/3_slack.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} > $reports/3_slow_paths.rpt
report_checks -path_delay max -corner slow -from [all_registers] -to [all_registers] \
    -group_path_count 10 -endpoint_path_count 1 > $reports/3_slow_register_paths.rpt
report_design_area > $reports/3_area.rpt
source $::env(FLOW_SCRIPTS)/report_utilization.tcl
puts "placed: reports in $reports"

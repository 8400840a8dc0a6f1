# Floorplan checks and scan flops

source $::env(FLOW_SCRIPTS)/check_setup.tcl

# swap to scan flops ahead of the power grid
source $::env(FLOW_SCRIPTS)/scan_swap.tcl

# Floorplan hooks

# Swap to scan flops ahead of the power grid
source $::env(FLOW_SCRIPTS)/scan_swap.tcl

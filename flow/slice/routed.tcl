# Routed repair in both modes

# Time scan shift beside the functional mode, so that the repair on extracted
# wires also mends hold in shift, whose port budgets let the port-in registers'
# inputs change 0.1 ns earlier than in func. The first named mode drops the
# constraints read so far, so the functional ones are read again under a mode
# of their own.
set ::clock_tree_built 1
read_sdc -mode func $::env(RESULTS_DIR)/5_1_grt.sdc
define_scene func_slow -mode func -liberty $::env(SLOW_LIB_FILES)
define_scene func_fast -mode func -liberty $::env(FAST_LIB_FILES)
read_sdc -mode shift $::env(SLICE_SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# Read the shift constraints once more, now that shift has scenes of its own, so
# that its port budgets count from the mean of the registers as sign-off counts them.
set_mode shift
read_sdc -mode shift $::env(SLICE_SHIFT_SDC)
set_propagated_clock [all_clocks]
set_mode func
puts "routed: scan shift timed beside the functional mode"

source $::env(ROUTED_REPAIR_TCL)

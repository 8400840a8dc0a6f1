# Clock tree settings

# The SDC is read again once the tree stands, when SDC_FILE is no longer set.
export SLICE_SDC_FILE = $(SDC_FILE)
# No distance between buffers is given. With one (100 um, which the builder raised to
# 151 um), every clock wire was cut at that length and the tree was built of buffers
# alone: branches across the slice became chains of single-fanout buffers, 16 levels
# behind the engine's clock gate, and every other branch was padded to match (18 to
# 23 levels, 2.86 to 2.95 ns at the slow corner). Without it the builder sizes its own
# wires and uses inverters too: 9 to 11 levels, about 1.5 ns (run slice-tree-1).
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW    ?= 0.15
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -max_skew $(CTS_MAX_SKEW)
export PRE_CTS_TCL  = $(SLICE_FLOW)/tree_prepare.tcl
export POST_CTS_TCL = $(SLICE_FLOW)/tree_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN ?= 0.1

# The SRAM clock gates hang on the earliest net of the tree whose driver lies
# within this many microns.
export SLICE_SRAM_CLOCK_REACH ?= 250

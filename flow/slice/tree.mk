# Clock tree settings

# The SDC is read again once the tree stands, when SDC_FILE is no longer set.
export SLICE_SDC_FILE = $(SDC_FILE)
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_MAX_SKEW    ?= 0.15
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -distance_between_buffers $(CTS_BUF_DISTANCE) -max_skew $(CTS_MAX_SKEW)
export PRE_CTS_TCL  = $(SLICE_FLOW)/tree_prepare.tcl
export POST_CTS_TCL = $(SLICE_FLOW)/tree_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN ?= 0.1

# The SRAM clock gates hang on the earliest net of the tree whose driver lies
# within this many microns.
export SLICE_SRAM_CLOCK_REACH ?= 250

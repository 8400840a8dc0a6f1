# Simulator

# The checks' scripts build their command lines from these variables, so that
# only this file names the simulator and its options.
SIM_EXE     ?= poppy
SIM_THREADS ?= 4

export SIM_RUN             = $(SIM_EXE) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
export SIM_FILES_OPTION    = -f
export SIM_TOP_OPTION      = --top
export SIM_SEED_OPTION     = --seed
export SIM_DEFINE_OPTION   = -D
export SIM_PLUSARG_PREFIX  = +

# Netlists run on the kit's cell models without their specify blocks, from an
# unknown start in four states.
export SIM_GATE_OPTIONS    = -nospecify

# Activity is written as SAIF from a start time to the end of the run, and the
# run can be cut short at a given time. Both times are in ticks of 1 ps.
export SIM_ACTIVITY_OPTION = --activity
export SIM_ACTIVITY_FROM   = --activity-from
export SIM_ACTIVITY_SCOPE  = --activity-scope
export SIM_STOP_OPTION     = -timeout
export SIM_TICK_PS         = 1

# The cut at the stop time ends the run with this status.
export SIM_STOP_STATUS     = 1

# Tool commands of the project's own checks, included from scripts/checks.mk

# Simulation in four states on poppy; the wrapper maps the checks' start
# states and netlist runs to its options.
CHECK_SIM_ENV = SIM_EXE='$(SIM_EXE)' CHECK_SIM=tools/checks/simulate.sh

# Timing sessions and netlists from DEF on laypnr, which takes OpenROAD's
# command line and Tcl.
CHECK_PNR = $(PNR_EXE) -exit -no_init -threads $(CHECK_THREADS)

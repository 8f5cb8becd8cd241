# Tools of the flow and the commands that run them. The rest of the build names only these variables.

SYNTH_EXE ?= gatesyn
PNR_EXE ?= $(shell command -v laypnr)
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck
VIEWER_EXE ?= openroad
SYNTH_THREADS ?= 8
PNR_THREADS ?= 8

TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# Synthesis of one level: SYNTH_* variables are passed in the environment (see synth.tcl)
SYNTH_RUN = $(SYNTH_EXE) $(TOOLS_DIR)synth.tcl

# Reference of the RTL for the equivalence checker, and the check itself
EQUIV_REF_RUN = $(SYNTH_EXE) ref
EQUIV_RUN = bash $(TOOLS_DIR)equiv.sh

# Place and route: the layout flow runs the router's command line in place of OpenROAD's
PNR_FLOW_VARS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS)
PNR_SCRIPT_RUN = $(PNR_EXE) -exit -no_splash -threads $(PNR_THREADS)

# Extraction of a layout kept with opens and shorts (a first pass with ROUTE_KEEP_OPEN=1)
EXTRACT_OPEN_RUN = $(PNR_SCRIPT_RUN) $(TOOLS_DIR)extract_open.tcl

# Layout pictures come from OpenROAD's viewer, which reads DEF
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER_EXE) -no_splash -exit

# Simulation of the testbench and of the scan shift
SIM_RUN = $(SIM_EXE) sim

# The message that gives synthesis's own estimate of the layout's period, shown after each run
SYNTH_ESTIMATE_MESSAGE = FLOW-040

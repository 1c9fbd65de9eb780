TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

SYNTH_THREADS ?= 8
PNR_THREADS ?= 7

# synthesis: settings come in through the environment
SYNTH = gatesyn $(TOOLS_DIR)synth.tcl

# place and route: stage script, then log file
PNR = $(TOOLS_DIR)pnr.sh

# equivalence: folder, top, netlist, stages, RTL, libraries, clocks, black boxes
EQUIV = $(TOOLS_DIR)equiv.sh

TOOL_VERSIONS = gatesyn --version; laypnr -version; eqcheck --version; poppy --version

# options that only this place and route tool takes
export PNR_HOOKS := $(abspath $(TOOLS_DIR)pnr_hooks.tcl)

# four-state simulation: file list, then top
export FOUR_STATE_SIM = poppy sim

# synthesis of an ECO patch onto the spare kinds: settings through the environment
ECO_SYNTH = gatesyn $(TOOLS_DIR)eco_synth.tcl

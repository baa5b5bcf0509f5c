# Tool commands of the flow: synthesis, layout, simulation and equivalence
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8

SYNTH_RUN = gatesyn tools/synth.tcl
SYNTH_EXTRA_VT ?=
PNR_RUN = laypnr -no_splash -threads $(THREADS) -exit
LAYOUT_HOOKS = tools/layout.tcl
export LAYOUT_HOOKS
POWER_HOOKS = tools/power.tcl
export POWER_HOOKS
VIEWS_HOOKS = tools/views.tcl
export VIEWS_HOOKS
ECO_HOOKS = tools/eco.tcl
export ECO_HOOKS
TREE_HOOKS = tools/tree.tcl
export TREE_HOOKS
SIM_RUN = poppy sim
EQUIV_RUN = eqcheck

# Equivalence of a layout netlist to the RTL: reference, job file and proof
EQUIV_CHECK = THREADS=$(THREADS) tools/equiv.sh
EQUIV_SCRIPTS = tools/equiv.sh
EQUIV_WALL_S ?= 1800

# Every tool above must be installed
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# Layout flow of the two-lane top, iowaite_ime_2lane: the RTL top iowaite_ime at IME_LANES = 2, with the
# AES lane ime_aes_lane as a hardened block placed twice
TOP2_DESIGN = designs/iowaite_ime_2lane.json
TOP2_OUT ?= $(BUILD)/top2/flow
TOP2_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP2_DESIGN)"))["files"]))')
TOP2_DEFINES = IME_LANES=2
TOP2_SDC = constraints/iowaite_ime_func.sdc

# Views of the hardened lane: abstract, Liberty by corner, netlist and GDS
LANE_VIEWS ?= /var/cache/iowaite-ime/s4/lane-views
LANE_BLOCK = ime_aes_lane
LANE_LEF = $(LANE_VIEWS)/$(LANE_BLOCK).lef
LANE_LIB_SS = $(LANE_VIEWS)/$(LANE_BLOCK)_SS.lib
LANE_LIBS = $(foreach corner,SS TT FF,$(LANE_VIEWS)/$(LANE_BLOCK)_$(corner).lib)
LANE_GDS = $(LANE_VIEWS)/$(LANE_BLOCK).gds
LANE_NETLIST = $(LANE_VIEWS)/$(LANE_BLOCK).v
# Before the lane has views, synthesis takes it as a black box without timing
LANE_VIEW_FILES = $(wildcard $(LANE_LEF) $(LANE_LIBS))

TOP2_SYNTH = $(TOP2_OUT)/synth.v

# Every stage script runs with the top's own folder, constraints, netlist and lane views.
TOP2_ENV = FLOW_OUT=$(TOP2_OUT) FLOW_SDC=$(TOP2_SDC) SYNTH_NETLIST=$(TOP2_SYNTH) LANE_VIEWS=$(LANE_VIEWS) \
	LANE_BLOCK=$(LANE_BLOCK)
top2_stage = $(TOP2_ENV) $(PNR_RUN) -log $(TOP2_OUT)/$(1).log flow/top2/$(1).tcl > /dev/null \
	|| (tail -30 $(TOP2_OUT)/$(1).log; rm -f $<; exit 1)

.PHONY: top2-synth

top2-synth: $(TOP2_SYNTH)

$(TOP2_OUT)/synth.inputs: FORCE
	$(call stamp,$(TOP2_FILES) $(LANE_VIEW_FILES) tools/synth.tcl $(SDC_FILES),DEFINES=$(TOP2_DEFINES) \
		SYNTH_EXTRA_VT=$(SYNTH_EXTRA_VT))

$(TOP2_SYNTH): $(TOP2_OUT)/synth.inputs
	SYNTH_OUT=$(TOP2_OUT) SYNTH_TOP=$(TOP) SYNTH_FILES="$(TOP2_FILES)" SYNTH_PARAMETERS="" \
	SYNTH_DEFINES="$(TOP2_DEFINES)" SYNTH_BLOCKS="$(LANE_BLOCK) $(LANE_LIB_SS)" \
	SYNTH_SDC=$(TOP2_SDC) SYNTH_MACROS="$(MACRO_MASTERS)" SYNTH_THREADS=$(THREADS) SYNTH_EXTRA_VT="$(SYNTH_EXTRA_VT)" \
	$(SYNTH_RUN) > $(TOP2_OUT)/synth.log 2>&1 || (tail -30 $(TOP2_OUT)/synth.log; rm -f $<; exit 1)

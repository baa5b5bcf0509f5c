# Layout flow of iowaite_ime: synthesis, floorplan and placement, each stage restarting from its inputs
FLOW_OUT ?= $(BUILD)/flow
LANES ?= 2
DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_FILES ?= $(DESIGN_FILES)
FLOW_SDC ?= constraints/iowaite_ime_func.sdc
SDC_FILES = $(wildcard constraints/*.sdc)
SYNTH_NETLIST = $(FLOW_OUT)/synth.v
FLOORPLAN_DB = $(FLOW_OUT)/floorplan.odb
PLACED_DB = $(FLOW_OUT)/place.odb
PLACED_DEF = $(FLOW_OUT)/place.def
MACRO_MASTERS = fakeram_256x128 fakeram7_128x64 fakeram7_64x256 fakeram_32x46

export PLATFORM_DIR FLOW_OUT FLOW_SDC SYNTH_NETLIST

.PHONY: synth floorplan place check-floorplan flow-image

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACED_DEF)

$(SYNTH_NETLIST): $(RTL_FILES) tools/synth.tcl $(SDC_FILES)
	mkdir -p $(FLOW_OUT)
	SYNTH_OUT=$(FLOW_OUT) SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_PARAMETERS="LANES=$(LANES)" \
	SYNTH_SDC=$(FLOW_SDC) SYNTH_MACROS="$(MACRO_MASTERS)" SYNTH_THREADS=$(THREADS) SYNTH_EXTRA_VT="$(SYNTH_EXTRA_VT)" \
	$(SYNTH_RUN) > $(FLOW_OUT)/synth.log 2>&1 || (tail -30 $(FLOW_OUT)/synth.log; exit 1)

$(FLOORPLAN_DB): $(SYNTH_NETLIST) flow/settings.tcl flow/setup.tcl flow/floorplan.tcl flow/macros.tcl \
		flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl $(SDC_FILES)
	$(PNR_RUN) -log $(FLOW_OUT)/floorplan.log flow/floorplan.tcl > /dev/null || (tail -30 $(FLOW_OUT)/floorplan.log; exit 1)

$(PLACED_DEF): $(FLOORPLAN_DB) flow/settings.tcl flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl flow/pins.tcl
	$(PNR_RUN) -log $(FLOW_OUT)/place.log flow/place.tcl > /dev/null || (tail -30 $(FLOW_OUT)/place.log; exit 1)

check-floorplan: $(PLACED_DEF)
	FLOORPLAN_DEF=$(FLOW_OUT)/floorplan.def PLACED_DEF=$(PLACED_DEF) $(PNR_RUN) scripts/check_floorplan.tcl

# Layout pictures, drawn by OpenROAD since the layout tool draws none
flow-image: $(PLACED_DEF)
	IMAGE_DEF=$(PLACED_DEF) IMAGE_STEM=$(FLOW_OUT)/place QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl

# Layout flow of iowaite_ime: synthesis, floorplan, placement, clock tree, routing, ECO and GDS, then the
# hand-off views and equivalence
FLOW_OUT ?= $(BUILD)/flow
VIEWS_OUT ?= $(BUILD)/views
LANES ?= 1
DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_FILES ?= $(DESIGN_FILES)
FLOW_SDC ?= constraints/iowaite_ime_func.sdc
SDC_FILES = $(wildcard constraints/*.sdc)
MACRO_MASTERS = fakeram_256x128 fakeram7_128x64 fakeram7_64x256 fakeram_32x46

# The routed database that the GDS, the views and equivalence take
LAST_STAGE ?= eco

SYNTH_NETLIST = $(FLOW_OUT)/synth.v
FLOORPLAN_DB = $(FLOW_OUT)/floorplan.odb
PLACED_DB = $(FLOW_OUT)/place.odb
PLACED_DEF = $(FLOW_OUT)/place.def
CTS_DEF = $(FLOW_OUT)/cts.def
ROUTED_DB = $(FLOW_OUT)/route.odb
ECO_DB = $(FLOW_OUT)/eco.odb
LAST_DB = $(FLOW_OUT)/$(LAST_STAGE).odb
FINAL_DEF = $(FLOW_OUT)/final.def
FINAL_NETLIST = $(FLOW_OUT)/final.v
FINAL_GDS = $(FLOW_OUT)/final.gds
FINAL_IMAGE = $(FLOW_OUT)/final.png

export PLATFORM_DIR FLOW_OUT FLOW_SDC SYNTH_NETLIST VIEWS_OUT

.PHONY: synth floorplan place cts route gds eco views equiv check-floorplan flow-image final-image FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACED_DEF)
cts: $(CTS_DEF)
route: $(ROUTED_DB)
gds: $(FINAL_GDS)
eco: $(ECO_DB)
views: $(VIEWS_OUT)/iowaite_ime.lef
equiv: $(FLOW_OUT)/equiv/passed

# Content stamps
# A stage runs again when the content of its inputs or its settings change, not their dates, because the
# checkout is laid anew while the build folder stays. Each stamp holds the settings and the sums of the
# inputs, and is rewritten only when they differ. A stage that fails takes its stamp away, so that the
# next call runs it again.
stamp = mkdir -p $(@D); { $(foreach setting,$(2),echo '$(setting)';) sha256sum $(1); } > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
run_stage = $(PNR_RUN) -log $(FLOW_OUT)/$(1).log flow/$(1).tcl > /dev/null || (tail -30 $(FLOW_OUT)/$(1).log; rm -f $<; exit 1)

LAYOUT_SCRIPTS = flow/settings.tcl flow/setup.tcl $(LAYOUT_HOOKS)

$(FLOW_OUT)/synth.inputs: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl $(SDC_FILES),LANES=$(LANES) SYNTH_EXTRA_VT=$(SYNTH_EXTRA_VT))

$(SYNTH_NETLIST): $(FLOW_OUT)/synth.inputs
	SYNTH_OUT=$(FLOW_OUT) SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_PARAMETERS="LANES=$(LANES)" \
	SYNTH_SDC=$(FLOW_SDC) SYNTH_MACROS="$(MACRO_MASTERS)" SYNTH_THREADS=$(THREADS) SYNTH_EXTRA_VT="$(SYNTH_EXTRA_VT)" \
	$(SYNTH_RUN) > $(FLOW_OUT)/synth.log 2>&1 || (tail -30 $(FLOW_OUT)/synth.log; rm -f $<; exit 1)

$(FLOW_OUT)/floorplan.inputs: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(LAYOUT_SCRIPTS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
		flow/pdn.tcl flow/scan_swap.tcl $(SDC_FILES))

$(FLOORPLAN_DB): $(FLOW_OUT)/floorplan.inputs
	$(call run_stage,floorplan)

$(FLOW_OUT)/place.inputs: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) $(LAYOUT_SCRIPTS) flow/place.tcl flow/scan_stitch.tcl flow/pins.tcl $(SDC_FILES))

$(PLACED_DEF): $(FLOW_OUT)/place.inputs
	$(call run_stage,place)

$(FLOW_OUT)/cts.inputs: $(PLACED_DEF) FORCE
	$(call stamp,$(PLACED_DB) $(LAYOUT_SCRIPTS) flow/cts.tcl flow/scan_order.tcl flow/port_skew.tcl flow/clock_report.tcl $(SDC_FILES))

$(CTS_DEF): $(FLOW_OUT)/cts.inputs
	$(call run_stage,cts)

$(FLOW_OUT)/route.inputs: $(CTS_DEF) FORCE
	$(call stamp,$(FLOW_OUT)/cts.odb $(LAYOUT_SCRIPTS) flow/route.tcl flow/clock_report.tcl $(SDC_FILES))

$(ROUTED_DB): $(FLOW_OUT)/route.inputs
	$(call run_stage,route)

# ECO: repair on the extracted routed layout, then its timing in every mode
ECO_MODES = func shift

$(FLOW_OUT)/eco.inputs: $(ROUTED_DB) FORCE
	$(call stamp,$(ROUTED_DB) $(LAYOUT_SCRIPTS) flow/eco.tcl flow/eco_timing.tcl flow/clock_report.tcl $(SDC_FILES))

# Each mode's pass starts from the database of the pass before it, and the last one gives the final files.
$(ECO_DB): $(FLOW_OUT)/eco.inputs
	input=route; \
	for mode in $(ECO_MODES); do \
		ECO_MODE=$$mode ECO_INPUT=$$input $(PNR_RUN) -log $(FLOW_OUT)/eco_$$mode.log flow/eco.tcl > /dev/null \
			|| { tail -30 $(FLOW_OUT)/eco_$$mode.log; rm -f $<; exit 1; }; \
		input=eco_$$mode; \
	done; \
	cp $(FLOW_OUT)/$$input.odb $(FLOW_OUT)/final.odb
	for mode in $(ECO_MODES); do \
		TIMING_MODE=$$mode $(PNR_RUN) -log $(FLOW_OUT)/eco_timing_$$mode.log flow/eco_timing.tcl > /dev/null \
			|| { tail -30 $(FLOW_OUT)/eco_timing_$$mode.log; rm -f $<; exit 1; }; \
	done
	cp $(FLOW_OUT)/final.odb $@

# GDS: the routed DEF with the cells' own layouts, merged by KLayout
$(FLOW_OUT)/gds.inputs: $(LAST_DB) FORCE
	$(call stamp,$(FINAL_DEF) flow/gds.py)

$(FINAL_GDS): $(FLOW_OUT)/gds.inputs
	klayout -zz -rd design_def=$(FINAL_DEF) -rd gds_out=$@ -rd platform_dir=$(PLATFORM_DIR) \
		-rd macro_cells="$(MACRO_MASTERS)" -r flow/gds.py > $(FLOW_OUT)/gds.log 2>&1 \
		|| (tail -30 $(FLOW_OUT)/gds.log; rm -f $<; exit 1)

# Hand-off views: timing models and parasitics at each corner, the constraints of each mode, the
# abstract, the netlist and the GDS. The folder is emptied first, so that no view of an older layout
# stays beside the new ones, and the abstract comes last.
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift

$(FLOW_OUT)/views.inputs: $(LAST_DB) $(FINAL_GDS) FORCE
	$(call stamp,$(FLOW_OUT)/final.odb $(FINAL_NETLIST) $(FINAL_GDS) $(LAYOUT_SCRIPTS) $(VIEWS_HOOKS) \
		flow/views_timing.tcl flow/views_sdc.tcl flow/views_abstract.tcl $(SDC_FILES))

$(VIEWS_OUT)/iowaite_ime.lef: $(FLOW_OUT)/views.inputs
	rm -rf $(VIEWS_OUT)
	mkdir -p $(VIEWS_OUT)
	for corner in $(VIEW_CORNERS); do \
		VIEW_CORNER=$$corner $(PNR_RUN) -log $(FLOW_OUT)/views_$$corner.log flow/views_timing.tcl > /dev/null \
			|| { tail -30 $(FLOW_OUT)/views_$$corner.log; rm -f $<; exit 1; }; \
	done
	for mode in $(VIEW_MODES); do \
		VIEW_MODE=$$mode $(PNR_RUN) -log $(FLOW_OUT)/views_$$mode.log flow/views_sdc.tcl > /dev/null \
			|| { tail -30 $(FLOW_OUT)/views_$$mode.log; rm -f $<; exit 1; }; \
	done
	cp $(FINAL_NETLIST) $(VIEWS_OUT)/iowaite_ime.v
	cp $(FINAL_GDS) $(VIEWS_OUT)/iowaite_ime.gds
	$(call run_stage,views_abstract)

# Equivalence of the last netlist to the RTL
$(FLOW_OUT)/equiv.inputs: $(LAST_DB) FORCE
	$(call stamp,$(FINAL_NETLIST) $(SYNTH_NETLIST) $(RTL_FILES) $(EQUIV_SCRIPTS),LANES=$(LANES))

# The sources must be those that synthesis read, or the proof would compare two designs.
$(FLOW_OUT)/equiv/passed: $(FLOW_OUT)/equiv.inputs
	@sha256sum $(RTL_FILES) tools/synth.tcl $(SDC_FILES) | cmp -s - <(grep '  ' $(FLOW_OUT)/synth.inputs) \
		|| { echo "sources differ from those of synthesis: run the flow again"; rm -f $<; exit 1; }
	EQUIV_DIR=$(FLOW_OUT)/equiv EQUIV_TOP=$(TOP) EQUIV_PARAMETERS="LANES=$(LANES)" EQUIV_MACROS="$(MACRO_MASTERS)" \
	EQUIV_VT="LVT SLVT" EQUIV_WALL_S=$(EQUIV_WALL_S) $(EQUIV_CHECK) $(FINAL_NETLIST) $(RTL_FILES) \
		> $(FLOW_OUT)/equiv.log 2>&1 || (tail -20 $(FLOW_OUT)/equiv.log; rm -f $<; exit 1)

check-floorplan: $(PLACED_DEF)
	FLOORPLAN_DEF=$(FLOW_OUT)/floorplan.def PLACED_DEF=$(PLACED_DEF) $(PNR_RUN) scripts/check_floorplan.tcl

# Layout pictures, drawn by OpenROAD since the layout tool draws none
flow-image: $(PLACED_DEF)
	IMAGE_DEF=$(PLACED_DEF) IMAGE_STEM=$(FLOW_OUT)/place QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl

final-image: $(FINAL_IMAGE)

$(FINAL_IMAGE): $(FLOW_OUT)/gds.inputs
	IMAGE_DEF=$(FINAL_DEF) IMAGE_STEM=$(FLOW_OUT)/final QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl

# The small picture in the README, generated from the final layout and committed
doc-image: $(FINAL_DEF)
	IMAGE_DEF=$(FINAL_DEF) IMAGE_STEM=doc/layout IMAGE_WIDTH=320 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl

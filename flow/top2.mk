# Layout flow of the two-lane top, iowaite_ime_2lane: the RTL top iowaite_ime at IME_LANES = 2, with the
# AES lane ime_aes_lane as a hardened block placed twice
TOP2_DESIGN = designs/iowaite_ime_2lane.json
TOP2_OUT ?= $(BUILD)/top2/flow
TOP2_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP2_DESIGN)"))["files"]))')
TOP2_DEFINES = IME_LANES=2
TOP2_SDC = constraints/iowaite_ime_func.sdc

# Views of the hardened lane: abstract, Liberty by corner, netlist and GDS, from the lane's own flow
# (flow/lane.mk), which the top's synthesis waits for
TOP2_LANE = ime_aes_lane
TOP2_LANE_LEF = $(LANE_VIEWS)/$(TOP2_LANE).lef
TOP2_LANE_LIB_SS = $(LANE_VIEWS)/$(TOP2_LANE)_SS.lib
TOP2_LANE_LIBS = $(foreach corner,SS TT FF,$(LANE_VIEWS)/$(TOP2_LANE)_$(corner).lib)
TOP2_LANE_GDS = $(LANE_VIEWS)/$(TOP2_LANE).gds
TOP2_LANE_NETLIST = $(LANE_VIEWS)/$(TOP2_LANE).v
TOP2_LANE_VIEW_FILES = $(TOP2_LANE_LEF) $(TOP2_LANE_LIBS) $(TOP2_LANE_NETLIST)

TOP2_SYNTH = $(TOP2_OUT)/synth.v

# Every stage script runs with the top's own folder, constraints, netlist and lane views.
TOP2_ENV = FLOW_OUT=$(TOP2_OUT) FLOW_SDC=$(TOP2_SDC) SYNTH_NETLIST=$(TOP2_SYNTH) LANE_VIEWS=$(LANE_VIEWS) \
	LANE_BLOCK=$(TOP2_LANE)
top2_stage = $(TOP2_ENV) $(PNR_RUN) -log $(TOP2_OUT)/$(1).log flow/top2/$(1).tcl > /dev/null \
	|| (tail -30 $(TOP2_OUT)/$(1).log; rm -f $<; exit 1)

.PHONY: top2-synth

top2-synth: $(TOP2_SYNTH)

$(TOP2_OUT)/synth.inputs: $(LANE_VIEWS)/$(LANE_TOP).lef FORCE
	$(call stamp,$(TOP2_FILES) $(TOP2_LANE_LIB_SS) tools/synth.tcl $(SDC_FILES),DEFINES=$(TOP2_DEFINES) \
		SYNTH_EXTRA_VT=$(SYNTH_EXTRA_VT))

$(TOP2_SYNTH): $(TOP2_OUT)/synth.inputs
	SYNTH_OUT=$(TOP2_OUT) SYNTH_TOP=$(TOP) SYNTH_FILES="$(TOP2_FILES)" SYNTH_PARAMETERS="" \
	SYNTH_DEFINES="$(TOP2_DEFINES)" SYNTH_BLOCKS="$(TOP2_LANE) $(TOP2_LANE_LIB_SS)" \
	SYNTH_SDC=$(TOP2_SDC) SYNTH_MACROS="$(MACRO_MASTERS)" SYNTH_THREADS=$(THREADS) SYNTH_EXTRA_VT="$(SYNTH_EXTRA_VT)" \
	$(SYNTH_RUN) > $(TOP2_OUT)/synth.log 2>&1 || (tail -30 $(TOP2_OUT)/synth.log; rm -f $<; exit 1)

# Floorplan
TOP2_SCRIPTS = flow/settings.tcl flow/setup.tcl flow/top2/settings.tcl flow/top2/setup.tcl $(LAYOUT_HOOKS)
TOP2_FLOORPLAN = $(TOP2_OUT)/floorplan.odb

.PHONY: top2-floorplan
top2-floorplan: $(TOP2_FLOORPLAN)

$(TOP2_OUT)/floorplan.inputs: $(TOP2_SYNTH) FORCE
	$(call stamp,$(TOP2_SYNTH) $(TOP2_SCRIPTS) $(TOP2_LANE_VIEW_FILES) flow/top2/floorplan.tcl flow/macros.tcl \
		flow/top2/macros.tcl flow/top2/pins.tcl flow/top2/pdn.tcl flow/scan_swap.tcl \
		$(SDC_FILES))

$(TOP2_FLOORPLAN): $(TOP2_OUT)/floorplan.inputs
	$(call top2_stage,floorplan)

# Placement
TOP2_PLACED_DEF = $(TOP2_OUT)/place.def

.PHONY: top2-place top2-image
top2-place: $(TOP2_PLACED_DEF)

$(TOP2_OUT)/place.inputs: $(TOP2_FLOORPLAN) FORCE
	$(call stamp,$(TOP2_FLOORPLAN) $(TOP2_SCRIPTS) flow/top2/place.tcl flow/top2/lanes.tcl flow/top2/scan_stitch.tcl flow/top2/pins.tcl \
		$(SDC_FILES))

$(TOP2_PLACED_DEF): $(TOP2_OUT)/place.inputs
	$(call top2_stage,place)

# Pictures of the placed layout, drawn by OpenROAD since the layout tool draws none
top2-image: $(TOP2_PLACED_DEF)
	$(TOP2_ENV) IMAGE_DEF=$(TOP2_PLACED_DEF) IMAGE_STEM=$(TOP2_OUT)/place QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/top2/image.tcl

# Clock tree
TOP2_CTS_DEF = $(TOP2_OUT)/cts.def

.PHONY: top2-cts
top2-cts: $(TOP2_CTS_DEF)

$(TOP2_OUT)/cts.inputs: $(TOP2_PLACED_DEF) FORCE
	$(call stamp,$(TOP2_OUT)/place.odb $(TOP2_SCRIPTS) flow/top2/cts.tcl $(TREE_HOOKS) flow/top2/lanes.tcl flow/scan_order.tcl flow/port_skew.tcl \
		flow/clock_report.tcl flow/top2/clock_report.tcl $(SDC_FILES))

$(TOP2_CTS_DEF): $(TOP2_OUT)/cts.inputs
	$(call top2_stage,cts)

# Routing
TOP2_ROUTED = $(TOP2_OUT)/route.odb

.PHONY: top2-route
top2-route: $(TOP2_ROUTED)

$(TOP2_OUT)/route.inputs: $(TOP2_CTS_DEF) FORCE
	$(call stamp,$(TOP2_OUT)/cts.odb $(TOP2_SCRIPTS) flow/top2/route.tcl flow/top2/lanes.tcl flow/clock_report.tcl \
		flow/top2/clock_report.tcl $(SDC_FILES))

$(TOP2_ROUTED): $(TOP2_OUT)/route.inputs
	$(call top2_stage,route)

# ECO: repair on the extracted routed layout, one mode after the other, then its timing in every mode
TOP2_ECO = $(TOP2_OUT)/eco.odb

.PHONY: top2-eco
top2-eco: $(TOP2_ECO)

$(TOP2_OUT)/eco.inputs: $(TOP2_ROUTED) FORCE
	$(call stamp,$(TOP2_ROUTED) $(TOP2_SCRIPTS) flow/top2/eco.tcl $(ECO_HOOKS) $(TREE_HOOKS) flow/top2/eco_timing.tcl flow/clock_report.tcl \
		flow/top2/clock_report.tcl $(SDC_FILES))

$(TOP2_ECO): $(TOP2_OUT)/eco.inputs
	input=route; \
	for mode in $(ECO_MODES); do \
		$(TOP2_ENV) ECO_MODE=$$mode ECO_INPUT=$$input $(PNR_RUN) -log $(TOP2_OUT)/eco_$$mode.log flow/top2/eco.tcl > /dev/null \
			|| { tail -30 $(TOP2_OUT)/eco_$$mode.log; rm -f $<; exit 1; }; \
		input=eco_$$mode; \
	done; \
	cp $(TOP2_OUT)/$$input.odb $(TOP2_OUT)/final.odb
	for mode in $(ECO_MODES); do \
		$(TOP2_ENV) TIMING_MODE=$$mode $(PNR_RUN) -log $(TOP2_OUT)/eco_timing_$$mode.log flow/top2/eco_timing.tcl > /dev/null \
			|| { tail -30 $(TOP2_OUT)/eco_timing_$$mode.log; rm -f $<; exit 1; }; \
	done
	cp $(TOP2_OUT)/final.odb $@

# GDS: the final DEF with the cells' own layouts and the lane's GDS, merged by KLayout
TOP2_GDS = $(TOP2_OUT)/final.gds

.PHONY: top2-gds
top2-gds: $(TOP2_GDS)

$(TOP2_OUT)/gds.inputs: $(TOP2_ECO) FORCE
	$(call stamp,$(TOP2_OUT)/final.def $(TOP2_LANE_LEF) $(TOP2_LANE_GDS) flow/top2/gds.py)

$(TOP2_GDS): $(TOP2_OUT)/gds.inputs
	klayout -zz -rd design_def=$(TOP2_OUT)/final.def -rd gds_out=$@ -rd platform_dir=$(PLATFORM_DIR) \
		-rd macro_cells="$(MACRO_MASTERS)" -rd lane_lef=$(TOP2_LANE_LEF) -rd lane_gds=$(TOP2_LANE_GDS) \
		-r flow/top2/gds.py > $(TOP2_OUT)/gds.log 2>&1 || (tail -30 $(TOP2_OUT)/gds.log; rm -f $<; exit 1)

# Early sign-off on the placed DEF: constraints, exceptions and taps in every mode
.PHONY: top2-signoff-early
top2-signoff-early: $(TOP2_PLACED_DEF)
	signoff run signoff/iowaite_ime_2lane.toml -D lane_views=$(LANE_VIEWS) --early $(TOP2_PLACED_DEF) \
		-j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/top2-early

# IR drop at two-lane activity on the clock-tree database, for sizing the grid
.PHONY: top2-ir
top2-ir: $(TOP2_CTS_DEF)
	$(TOP2_ENV) $(PNR_RUN) -log $(TOP2_OUT)/ir.log flow/top2/ir.tcl > /dev/null || (tail -30 $(TOP2_OUT)/ir.log; exit 1)
	cat $(TOP2_OUT)/reports/ir.txt

# Equivalence of the top's final netlist to the RTL at two lanes, the lanes compared at their pins by
# their timing view, from the sources that synthesis read
.PHONY: top2-equiv
top2-equiv: $(TOP2_OUT)/equiv/passed

$(TOP2_OUT)/equiv.inputs: $(TOP2_ECO) FORCE
	$(call stamp,$(TOP2_OUT)/final.v $(TOP2_SYNTH) $(TOP2_FILES) $(TOP2_LANE_LIB_SS) $(EQUIV_SCRIPTS))

$(TOP2_OUT)/equiv/passed: $(TOP2_OUT)/equiv.inputs
	EQUIV_DIR=$(TOP2_OUT)/equiv EQUIV_TOP=$(TOP) EQUIV_PARAMETERS="" EQUIV_DEFINES="$(TOP2_DEFINES)" \
	EQUIV_MACROS="$(MACRO_MASTERS)" EQUIV_BLOCKS="$(TOP2_LANE) $(TOP2_LANE_LIB_SS)" EQUIV_VT="LVT SLVT" \
	EQUIV_WALL_S=$(EQUIV_WALL_S) $(EQUIV_CHECK) $(TOP2_OUT)/final.v $(TOP2_FILES) \
		> $(TOP2_OUT)/equiv.log 2>&1 || (tail -20 $(TOP2_OUT)/equiv.log; rm -f $<; exit 1)

# Landing checks of the top: the flow through the ECO and its gate (router violations, unrouted nets,
# negative slack in either mode, unless signoff/pending lists them for the top), early sign-off on the
# placed top, equivalence of the final netlist
.PHONY: top2-check-route top2-ci
top2-check-route: $(TOP2_ECO)
	python3 scripts/check_route.py $(TOP2_OUT)/reports signoff/pending --stage eco --modes $(ECO_MODES) \
		--level iowaite_ime_2lane

top2-ci: top2-check-route top2-signoff-early top2-equiv

# Hand-off views of the routed top, as the lane's: timing models and parasitics at each corner (each in a
# session of its own), the constraints of each mode, the netlist, the GDS and the abstract, which comes
# last. The folder is emptied first, so that no view of an older layout stays beside the new ones.
TOP2_VIEWS = $(BUILD)/top2/views
TOP2_VIEW_NAME = iowaite_ime_2lane
TOP2_VIEW_ENV = $(TOP2_ENV) VIEWS_OUT=$(TOP2_VIEWS) VIEW_NAME=$(TOP2_VIEW_NAME)

.PHONY: top2-views
top2-views: $(TOP2_VIEWS)/$(TOP2_VIEW_NAME).lef

$(TOP2_OUT)/views.inputs: $(TOP2_ECO) $(TOP2_GDS) FORCE
	$(call stamp,$(TOP2_OUT)/final.odb $(TOP2_OUT)/final.v $(TOP2_GDS) $(TOP2_SCRIPTS) $(TOP2_LANE_VIEW_FILES) \
		$(VIEWS_HOOKS) flow/top2/views_timing.tcl flow/top2/views_sdc.tcl flow/top2/views_abstract.tcl $(SDC_FILES))

$(TOP2_VIEWS)/$(TOP2_VIEW_NAME).lef: $(TOP2_OUT)/views.inputs
	rm -rf $(TOP2_VIEWS)
	mkdir -p $(TOP2_VIEWS)
	for corner in $(VIEW_CORNERS); do \
		$(TOP2_VIEW_ENV) VIEW_CORNER=$$corner $(PNR_RUN) -log $(TOP2_OUT)/views_$$corner.log flow/top2/views_timing.tcl \
			> /dev/null || { tail -30 $(TOP2_OUT)/views_$$corner.log; rm -f $<; exit 1; }; \
	done
	for mode in $(VIEW_MODES); do \
		$(TOP2_VIEW_ENV) VIEW_MODE=$$mode $(PNR_RUN) -log $(TOP2_OUT)/views_$$mode.log flow/top2/views_sdc.tcl \
			> /dev/null || { tail -30 $(TOP2_OUT)/views_$$mode.log; rm -f $<; exit 1; }; \
	done
	cp $(TOP2_OUT)/final.v $(TOP2_VIEWS)/$(TOP2_VIEW_NAME).v
	cp $(TOP2_GDS) $(TOP2_VIEWS)/$(TOP2_VIEW_NAME).gds
	$(TOP2_VIEW_ENV) $(PNR_RUN) -log $(TOP2_OUT)/views_abstract.log flow/top2/views_abstract.tcl > /dev/null \
		|| { tail -30 $(TOP2_OUT)/views_abstract.log; rm -f $<; exit 1; }

# The picture of the routed top in the README, drawn by OpenROAD since the layout tool draws none
.PHONY: top2-doc-image
top2-doc-image: $(TOP2_ECO)
	$(TOP2_ENV) IMAGE_DEF=$(TOP2_OUT)/final.def IMAGE_STEM=doc/layout_top2 IMAGE_WIDTH=320 QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/top2/image.tcl

# Layout flow of the AES lane ime_aes_lane, hardened as a level of its own: synthesis, floorplan,
# placement, clock tree, routing, ECO and GDS, then the hand-off views and equivalence
LANE_TOP = ime_aes_lane
LANE_OUT = $(BUILD)/lane/flow
LANE_VIEWS = $(BUILD)/lane/views
LANE_DESIGN = designs/$(LANE_TOP).json
LANE_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LANE_DESIGN)"))["files"]))')
LANE_SDC = constraints/$(LANE_TOP)_func.sdc
LANE_SDC_FILES = $(wildcard constraints/$(LANE_TOP)_*.sdc)
LANE_MODES = func shift
LANE_CORNERS = SS TT FF

LANE_SYNTH = $(LANE_OUT)/synth.v
LANE_FLOORPLAN = $(LANE_OUT)/floorplan.odb
LANE_PLACED_DEF = $(LANE_OUT)/place.def
LANE_CTS_DEF = $(LANE_OUT)/cts.def
LANE_ROUTED = $(LANE_OUT)/route.odb
LANE_ECO = $(LANE_OUT)/eco.odb
LANE_FINAL_DEF = $(LANE_OUT)/final.def
LANE_FINAL_NETLIST = $(LANE_OUT)/final.v
LANE_GDS = $(LANE_OUT)/final.gds

# Where the top level reads the lane's views while both levels are built
LANE_HANDOFF ?=

.PHONY: lane-ci lane-check-route lane-handoff lane-ir lane-views-early lane lane-synth lane-floorplan lane-place lane-cts lane-route lane-eco lane-gds lane-views lane-equiv \
	lane-signoff-early lane-signoff lane-handoff lane-image

lane: lane-eco
lane-synth: $(LANE_SYNTH)
lane-floorplan: $(LANE_FLOORPLAN)
lane-place: $(LANE_PLACED_DEF)
lane-cts: $(LANE_CTS_DEF)
lane-route: $(LANE_ROUTED)
lane-eco: $(LANE_ECO)
lane-gds: $(LANE_GDS)
lane-views: $(LANE_VIEWS)/$(LANE_TOP).lef
lane-equiv: $(LANE_OUT)/equiv/passed

# Stages read their database and write the next one in LANE_OUT; the stamps are those of flow.mk.
lane_env = FLOW_OUT=$(LANE_OUT) FLOW_SDC=$(LANE_SDC) SYNTH_NETLIST=$(LANE_SYNTH) VIEWS_OUT=$(LANE_VIEWS)
lane_stage = $(lane_env) $(PNR_RUN) -log $(LANE_OUT)/$(1).log flow/lane/$(1).tcl > /dev/null \
	|| (tail -30 $(LANE_OUT)/$(1).log; rm -f $<; exit 1)
LANE_SCRIPTS = flow/lane/settings.tcl flow/lane/setup.tcl $(LAYOUT_HOOKS)

# Synthesis
$(LANE_OUT)/synth.inputs: FORCE
	$(call stamp,$(LANE_FILES) tools/synth.tcl $(LANE_SDC_FILES),SYNTH_EXTRA_VT=$(SYNTH_EXTRA_VT))

$(LANE_SYNTH): $(LANE_OUT)/synth.inputs
	SYNTH_OUT=$(LANE_OUT) SYNTH_TOP=$(LANE_TOP) SYNTH_FILES="$(LANE_FILES)" SYNTH_PARAMETERS="" SYNTH_DEFINES="" \
	SYNTH_SDC=$(LANE_SDC) SYNTH_MACROS="" SYNTH_THREADS=$(THREADS) SYNTH_EXTRA_VT="$(SYNTH_EXTRA_VT)" \
	$(SYNTH_RUN) > $(LANE_OUT)/synth.log 2>&1 || (tail -30 $(LANE_OUT)/synth.log; rm -f $<; exit 1)

# Floorplan
$(LANE_OUT)/floorplan.inputs: $(LANE_SYNTH) FORCE
	$(call stamp,$(LANE_SYNTH) $(LANE_SCRIPTS) flow/lane/floorplan.tcl flow/lane/pins.tcl flow/lane/pdn.tcl \
		flow/scan_swap.tcl $(LANE_SDC_FILES))

$(LANE_FLOORPLAN): $(LANE_OUT)/floorplan.inputs
	$(call lane_stage,floorplan)

# Placement
$(LANE_OUT)/place.inputs: $(LANE_FLOORPLAN) FORCE
	$(call stamp,$(LANE_FLOORPLAN) $(LANE_SCRIPTS) flow/lane/place.tcl flow/lane/scan_stitch.tcl $(LANE_SDC_FILES))

$(LANE_PLACED_DEF): $(LANE_OUT)/place.inputs
	$(call lane_stage,place)

# Static IR drop at full two-lane load on the placed lane (IR_STAGE for a later database)
IR_STAGE ?= place

lane-ir: $(LANE_PLACED_DEF)
	$(lane_env) IR_STAGE=$(IR_STAGE) $(PNR_RUN) -log $(LANE_OUT)/ir.log flow/lane/ir.tcl > /dev/null \
		|| { tail -30 $(LANE_OUT)/ir.log; exit 1; }
	grep -E "^Total |feed points|Worstcase IR|Percentage" $(LANE_OUT)/reports/$(IR_STAGE)_ir.txt

# Clock tree
$(LANE_OUT)/cts.inputs: $(LANE_PLACED_DEF) FORCE
	$(call stamp,$(LANE_OUT)/place.odb $(LANE_SCRIPTS) flow/lane/cts.tcl flow/scan_order.tcl flow/port_skew.tcl \
		flow/clock_report.tcl $(LANE_SDC_FILES))

$(LANE_CTS_DEF): $(LANE_OUT)/cts.inputs
	$(call lane_stage,cts)

# Early views from the database of an earlier stage (floorplan for the abstract alone, place or cts for
# timing models too), so that the top can start before the lane is routed
LANE_EARLY_STAGE ?= floorplan
LANE_EARLY = $(LANE_OUT)/early

lane-views-early: $(LANE_OUT)/$(LANE_EARLY_STAGE).odb
	rm -rf $(LANE_EARLY)
	mkdir -p $(LANE_EARLY)
	if [ $(LANE_EARLY_STAGE) != floorplan ]; then \
		for corner in $(LANE_CORNERS); do \
			$(lane_env) VIEWS_OUT=$(LANE_EARLY) VIEW_STAGE=$(LANE_EARLY_STAGE) VIEW_CORNER=$$corner \
				$(PNR_RUN) -log $(LANE_EARLY)/timing_$$corner.log flow/lane/views_timing.tcl > /dev/null \
				|| { tail -30 $(LANE_EARLY)/timing_$$corner.log; exit 1; }; \
		done; \
	fi
	$(lane_env) VIEWS_OUT=$(LANE_EARLY) VIEW_STAGE=$(LANE_EARLY_STAGE) $(PNR_RUN) -log $(LANE_EARLY)/abstract.log \
		flow/lane/views_abstract.tcl > /dev/null || { tail -30 $(LANE_EARLY)/abstract.log; exit 1; }
	echo $(LANE_EARLY_STAGE) > $(LANE_EARLY)/stage

# Hand-off to the top while both levels are built: the final views where they exist, else the early
# ones, under plain names in LANE_HANDOFF
lane-handoff:
	@test -n "$(LANE_HANDOFF)" || { echo "name the folder: make lane-handoff LANE_HANDOFF=DIR"; exit 1; }
	mkdir -p $(LANE_HANDOFF)
	source=$(LANE_VIEWS); stage=final; \
	if [ ! -f $$source/$(LANE_TOP).lef ]; then source=$(LANE_EARLY); stage=$$(cat $$source/stage); fi; \
	for file in $(LANE_TOP).lef $(LANE_TOP).v $(LANE_TOP).gds $(foreach corner,$(LANE_CORNERS),$(LANE_TOP)_$(corner).lib \
		$(LANE_TOP)_$(corner).spef); do \
		if [ -f $$source/$$file ]; then cp $$source/$$file $(LANE_HANDOFF)/$$file; echo "$$file from $$stage"; fi; \
	done


# Routing
$(LANE_OUT)/route.inputs: $(LANE_CTS_DEF) FORCE
	$(call stamp,$(LANE_OUT)/cts.odb $(LANE_SCRIPTS) flow/lane/route.tcl flow/clock_report.tcl $(LANE_SDC_FILES))

$(LANE_ROUTED): $(LANE_OUT)/route.inputs
	$(call lane_stage,route)

# ECO: repair on the extracted routed lane in each mode, each pass on the database of the one before,
# then the final timing in every mode
$(LANE_OUT)/eco.inputs: $(LANE_ROUTED) FORCE
	$(call stamp,$(LANE_ROUTED) $(LANE_SCRIPTS) flow/lane/eco.tcl flow/lane/eco_timing.tcl flow/clock_report.tcl \
		$(LANE_SDC_FILES))

$(LANE_ECO): $(LANE_OUT)/eco.inputs
	input=route; \
	for mode in $(LANE_MODES); do \
		$(lane_env) ECO_MODE=$$mode ECO_INPUT=$$input $(PNR_RUN) -log $(LANE_OUT)/eco_$$mode.log flow/lane/eco.tcl \
			> /dev/null || { tail -30 $(LANE_OUT)/eco_$$mode.log; rm -f $<; exit 1; }; \
		input=eco_$$mode; \
	done; \
	cp $(LANE_OUT)/$$input.odb $(LANE_OUT)/final.odb
	for mode in $(LANE_MODES); do \
		$(lane_env) TIMING_MODE=$$mode $(PNR_RUN) -log $(LANE_OUT)/eco_timing_$$mode.log flow/lane/eco_timing.tcl \
			> /dev/null || { tail -30 $(LANE_OUT)/eco_timing_$$mode.log; rm -f $<; exit 1; }; \
	done
	cp $(LANE_OUT)/final.odb $@

# GDS: the final DEF with the cells' own layouts, merged by KLayout
$(LANE_OUT)/gds.inputs: $(LANE_ECO) FORCE
	$(call stamp,$(LANE_FINAL_DEF) flow/gds.py)

$(LANE_GDS): $(LANE_OUT)/gds.inputs
	klayout -zz -rd design_def=$(LANE_FINAL_DEF) -rd gds_out=$@ -rd platform_dir=$(PLATFORM_DIR) -rd macro_cells="" \
		-r flow/gds.py > $(LANE_OUT)/gds.log 2>&1 || (tail -30 $(LANE_OUT)/gds.log; rm -f $<; exit 1)

# Hand-off views of the routed lane: timing models and parasitics at each corner, the constraints of
# each mode, the netlist, the GDS and the abstract, which comes last
$(LANE_OUT)/views.inputs: $(LANE_ECO) $(LANE_GDS) FORCE
	$(call stamp,$(LANE_OUT)/final.odb $(LANE_FINAL_NETLIST) $(LANE_GDS) $(LANE_SCRIPTS) $(VIEWS_HOOKS) \
		flow/lane/views_timing.tcl flow/lane/views_sdc.tcl flow/lane/views_abstract.tcl $(LANE_SDC_FILES))

$(LANE_VIEWS)/$(LANE_TOP).lef: $(LANE_OUT)/views.inputs
	rm -rf $(LANE_VIEWS)
	mkdir -p $(LANE_VIEWS)
	for corner in $(LANE_CORNERS); do \
		$(lane_env) VIEW_CORNER=$$corner $(PNR_RUN) -log $(LANE_OUT)/views_$$corner.log flow/lane/views_timing.tcl \
			> /dev/null || { tail -30 $(LANE_OUT)/views_$$corner.log; rm -f $<; exit 1; }; \
	done
	for mode in $(LANE_MODES); do \
		$(lane_env) VIEW_MODE=$$mode $(PNR_RUN) -log $(LANE_OUT)/views_$$mode.log flow/lane/views_sdc.tcl \
			> /dev/null || { tail -30 $(LANE_OUT)/views_$$mode.log; rm -f $<; exit 1; }; \
	done
	cp $(LANE_GDS) $(LANE_VIEWS)/$(LANE_TOP).gds
	$(call lane_stage,views_abstract)

# Equivalence of the last netlist to the RTL, from the sources that synthesis read
$(LANE_OUT)/equiv.inputs: $(LANE_ECO) FORCE
	$(call stamp,$(LANE_FINAL_NETLIST) $(LANE_SYNTH) $(LANE_FILES) $(EQUIV_SCRIPTS))

$(LANE_OUT)/equiv/passed: $(LANE_OUT)/equiv.inputs
	@sha256sum $(LANE_FILES) tools/synth.tcl $(LANE_SDC_FILES) | cmp -s - <(grep '  ' $(LANE_OUT)/synth.inputs) \
		|| { echo "sources differ from those of synthesis: run the flow again"; rm -f $<; exit 1; }
	EQUIV_DIR=$(LANE_OUT)/equiv EQUIV_TOP=$(LANE_TOP) EQUIV_PARAMETERS="" EQUIV_MACROS="" EQUIV_CLOCKS=clk \
	EQUIV_VT="LVT SLVT" EQUIV_WALL_S=$(EQUIV_WALL_S) $(EQUIV_CHECK) $(LANE_FINAL_NETLIST) $(LANE_FILES) \
		> $(LANE_OUT)/equiv.log 2>&1 || (tail -20 $(LANE_OUT)/equiv.log; rm -f $<; exit 1)

# Sign-off of the lane: its constraints and taps on the placed lane, or the whole run on the final
# layout
LANE_SIGNOFF = signoff/$(LANE_TOP).toml

lane-signoff-early: $(LANE_PLACED_DEF)
	signoff run $(LANE_SIGNOFF) --early $(LANE_PLACED_DEF) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/lane-early

lane-signoff: $(LANE_GDS) lane-views lane-equiv
	signoff run $(LANE_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/lane-full

# Landing checks of the lane: the flow through the ECO and its gate (router violations, unrouted nets,
# negative slack in either mode), early sign-off on the placed lane, equivalence of the final netlist
lane-check-route: $(LANE_ECO)
	python3 scripts/check_route.py $(LANE_OUT)/reports signoff/pending --stage eco --modes $(LANE_MODES) --level $(LANE_TOP)

lane-ci: lane-check-route lane-signoff-early lane-equiv

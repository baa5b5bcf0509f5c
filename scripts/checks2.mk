# The project's own checks over both levels of the two-lane block: the top iowaite_ime_2lane and the
# hardened lane ime_aes_lane, placed twice. They read each level's final files unless told otherwise.
CHECK2_OUT = $(BUILD)/checks2
CHECK2_LANE_FLOW ?= $(BUILD)/lane/flow
CHECK2_TOP_FLOW ?= $(BUILD)/top2/flow
CHECK2_JOBS ?= 3
LANE_INSTANCES = u_keystream.u_lane[0] u_keystream.u_lane[1]

# A level's parasitics: one file, or one for each corner where its flow writes final_SS.spef and so on
level_spef = $(if $(wildcard $(1)/final_SS.spef),$(1)/final_{corner}.spef,$(1)/final.spef)
LANE_NETLIST ?= $(CHECK2_LANE_FLOW)/final.v
LANE_SPEF ?= $(call level_spef,$(CHECK2_LANE_FLOW))
TOP2_NETLIST ?= $(CHECK2_TOP_FLOW)/final.v
TOP2_SPEF ?= $(call level_spef,$(CHECK2_TOP_FLOW))

# The top's constraints by mode: its own files where it has them, else those of release 1.0
TOP2_MODE_SDC ?= $(if $(wildcard constraints/iowaite_ime_2lane_func.sdc),constraints/iowaite_ime_2lane_{mode}.sdc,constraints/iowaite_ime_{mode}.sdc)

.PHONY: checks2 check2-flat-timing check2-clock-tree check2-utilization check2-clock-gating check2-vt check2-reset-x check2-scan-shift check2-power check2-floorplan-lane check2-floorplan-top check2-floorplan-top-gate check2-estimate \
	check2-views views-top2-bad

checks2: check2-flat-timing check2-clock-tree check2-utilization check2-clock-gating check2-vt check2-reset-x check2-scan-shift check2-power \
	check2-views

# Both levels linked into one netlist, each lane copy with its own parasitics
check2_levels = --layout "$(PNR_RUN)" --netlist $(TOP2_NETLIST) --spef '$(TOP2_SPEF)' \
	$(foreach instance,$(LANE_INSTANCES),--block '$(instance)' $(LANE_NETLIST) '$(LANE_SPEF)') \
	--sdc '$(TOP2_MODE_SDC)' --jobs $(CHECK2_JOBS)

# Setup and hold over the whole block in both modes at SS and FF, one session each, with every path
# across a lane's pins listed with its slack (flat_timing/MODE_CORNER.txt.paths)
check2-flat-timing: THREADS = 1
check2-flat-timing:
	python3 scripts/check_levels.py flat-timing $(check2_levels) --corners "SS FF" --out $(CHECK2_OUT)/flat_timing

# Lane pins in functional mode at SS and FF, each timed with the lanes as their models (as the top's
# sign-off times them) and flat, pin by pin (boundary/func_CORNER.pins). It fails where a model is more
# than 5 ps more optimistic than flat. It reads the views that the lane's flow published.
.PHONY: check2-boundary
checks2: check2-boundary
check2-boundary: THREADS = 1
check2-boundary:
	python3 scripts/boundary_timing.py $(check2_levels) --lane-model '$(LANE_VIEWS)/ime_aes_lane_{corner}.lib' \
	  --modes func --corners "SS FF" --out $(CHECK2_OUT)/boundary

# Insertion delay at most 380 ps at SS and skew at most 60 ps over the flops and SRAMs of both levels,
# port registers near the mean arrival, and the slew at every pin of the tree, in both modes at SS, TT and FF
check2-clock-tree: THREADS = 1
check2-clock-tree:
	python3 scripts/check_levels.py levels-clock-tree $(check2_levels) --corners "SS TT FF" --out $(CHECK2_OUT)/clock_tree

# A placed level's netlist and parasitics, estimated from the placement, for the checks before routing:
# make check2-estimate CHECK2_LEVEL_DB=.../place.odb CHECK2_ESTIMATE=build/checks2/top_place, then
# TOP2_NETLIST and TOP2_SPEF from that folder. Lane views that the level needs are named in CHECK2_BLOCK_LIBS.
CHECK2_LEVEL_DB ?=
CHECK2_ESTIMATE ?= $(CHECK2_OUT)/estimate
CHECK2_BLOCK_LIBS ?=
check2-estimate:
	@mkdir -p $(CHECK2_ESTIMATE)
	CHECK_DB=$(CHECK2_LEVEL_DB) CHECK_OUT=$(CHECK2_ESTIMATE) CHECK_BLOCK_LIBS="$(CHECK2_BLOCK_LIBS)" \
	  $(PNR_RUN) scripts/estimate_level.tcl > $(CHECK2_ESTIMATE)/estimate.log 2>&1 \
	  || { tail -20 $(CHECK2_ESTIMATE)/estimate.log; exit 1; }

# Standard cells of both levels, flops counted as their scan twins, and the SRAMs over the top's core
# within a point of 63%, and the die 1.6 times taller than wide, on both levels' floorplans
CHECK2_LANE_LEF ?= $(firstword $(wildcard $(CHECK2_LANE_FLOW)/../views/ime_aes_lane.lef) $(BUILD)/lane/views/ime_aes_lane.lef)

# The tool's log goes to a file and the check's own report to the terminal, or the log's end where the
# check did not finish
define level_check
	@mkdir -p $(CHECK2_OUT)
	@rm -f $(CHECK2_OUT)/$(1).txt
	@CHECK_REPORT=$(CHECK2_OUT)/$(1).txt $(2) $(PNR_RUN) scripts/check_$(1).tcl > $(CHECK2_OUT)/$(1).log 2>&1; status=$$?; \
	  cat $(CHECK2_OUT)/$(1).txt 2> /dev/null; \
	  grep -qs '^CHECK' $(CHECK2_OUT)/$(1).txt || \
	  { tail -20 $(CHECK2_OUT)/$(1).log; echo "CHECK $(3) FAIL none -"; }; exit $$status
endef

check2-utilization check2-clock-gating check2-vt check2-floorplan-lane check2-floorplan-top: THREADS = 1

check2-utilization:
	$(call level_check,utilization_levels,CHECK_DB=$(CHECK2_TOP_FLOW)/floorplan.def \
	  CHECK_BLOCK_DB=$(CHECK2_LANE_FLOW)/floorplan.def CHECK_BLOCK_LEF=$(CHECK2_LANE_LEF),levels-utilization)

# Flops of both levels behind clock gates: at least 92%; SLVT cells among the standard cells of both
# levels: at most 28%. Both read the final netlists, the lane once for each copy.
check2_netlists = CHECK_DB=$(TOP2_NETLIST) LEVELS_NETLIST=$(TOP2_NETLIST) LEVELS_TOP=$(TOP) \
	LEVELS_BLOCKS="$(foreach instance,$(LANE_INSTANCES),{$(instance)} $(LANE_NETLIST) -)"

check2-clock-gating:
	$(call level_check,clock_gating,$(check2_netlists),levels-clock-gating)

check2-vt:
	$(call level_check,vt,$(check2_netlists),levels-vt)

# No unknown control output after both resets, in four-state simulation of the RTL at two lanes
check2-reset-x:
	python3 scripts/check_reset_x.py --simulator "$(SIM_RUN)" --design designs/iowaite_ime_2lane.json \
	  --name levels-reset-x --out $(CHECK2_OUT)/reset_x

# Floorplan and scan checks of each level, on its floorplan and placement DEFs and its own settings: the
# lane's pins on its east edge and supply pins on M6, M1-M6, six chains; the top's lanes upright and
# mirrored side by side, SRAMs fixed, keep-outs, M1-M7 and any layer that the settings hold over the
# lanes, and 32 chains, 1 to 12 through the lanes. The top's utilization counts the cells of both levels.
CHECK2_LANE_SETTINGS ?= flow/lane/settings.tcl
CHECK2_TOP_SETTINGS ?= flow/top2/settings.tcl
CHECK2_LANE_PLACED ?= $(CHECK2_LANE_FLOW)/place.def
CHECK2_TOP_PLACED ?= $(CHECK2_TOP_FLOW)/place.def

define floorplan_check
	@mkdir -p $(CHECK2_OUT)
	@$(2) $(PNR_RUN) scripts/check_floorplan_$(1).tcl > $(CHECK2_OUT)/floorplan_$(1).log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|INFO|CHECK) ' $(CHECK2_OUT)/floorplan_$(1).log; \
	  grep -qs '^CHECK' $(CHECK2_OUT)/floorplan_$(1).log || \
	  { tail -20 $(CHECK2_OUT)/floorplan_$(1).log; echo "CHECK floorplan-$(1) FAIL none -"; }; exit $$status
endef

check2-floorplan-lane:
	$(call floorplan_check,lane,LEVEL_SETTINGS=$(CHECK2_LANE_SETTINGS) FLOORPLAN_DEF=$(CHECK2_LANE_FLOW)/floorplan.def \
	  PLACED_DEF=$(CHECK2_LANE_PLACED))

check2-floorplan-top:
	$(call floorplan_check,top2,LEVEL_SETTINGS=$(CHECK2_TOP_SETTINGS) LANE_BLOCK=ime_aes_lane \
	  LANE_VIEWS=$(dir $(CHECK2_LANE_LEF)) LANE_LEF=$(CHECK2_LANE_LEF) LANE_FLOORPLAN_DEF=$(CHECK2_LANE_FLOW)/floorplan.def \
	  LANE_PLACED_DEF=$(CHECK2_LANE_PLACED) FLOORPLAN_DEF=$(CHECK2_TOP_FLOW)/floorplan.def PLACED_DEF=$(CHECK2_TOP_PLACED))

# The top's floorplan and scan check as a gate of the landing checks: it runs to the end, and passes when
# every item that fails is listed in signoff/pending as floorplan-top2-ITEM
check2-floorplan-top-gate:
	@rm -f $(CHECK2_OUT)/floorplan_top2.log
	-@$(MAKE) --no-print-directory check2-floorplan-top
	@grep -qs '^CHECK floorplan-top2 ' $(CHECK2_OUT)/floorplan_top2.log \
	  || { echo "CHECK floorplan-top2 FAIL the check did not finish"; exit 1; }
	python3 scripts/check_listed.py $(CHECK2_OUT)/floorplan_top2.log floorplan-top2 signoff/pending

# Shift through all 32 chains of the block at 100 MHz, the top's netlist with the lane's for both copies,
# chains 1 to 12 through the lanes' own chains, at most 700 flops a chain
CHECK2_TOP_DB ?= $(CHECK2_TOP_FLOW)/final.odb
CHECK2_LANE_DB ?= $(CHECK2_LANE_FLOW)/final.odb

check2-scan-shift: THREADS = $(CHECK2_JOBS)
check2-scan-shift:
	python3 scripts/check_scan_shift.py $(CHECK2_TOP_DB) --block $(CHECK2_LANE_DB) --name levels-scan-shift \
	  --layout "$(PNR_RUN)" --jobs $(CHECK2_JOBS) --out $(CHECK2_OUT)/scan

# Standard-cell power of both levels at full load, 30% load and idle, from the testbench's workload, load30
# and idle runs at two lanes on the final netlists, each lane copy with its own activity: idle at most 15%
# and 30% load at most 45% of full load. It takes about half an hour with 3 jobs.
CHECK2_POWER_CONFIG ?= $(firstword $(wildcard signoff/iowaite_ime_2lane.toml) signoff/iowaite_ime.toml)

check2-power: THREADS = $(CHECK2_JOBS)
check2-power:
	python3 scripts/check_power.py $(CHECK2_TOP_DB) --layout "$(PNR_RUN)" --spef "$(subst {corner},TT,$(TOP2_SPEF))" \
	  --block $(CHECK2_LANE_DB) --block-spef "$(subst {corner},TT,$(LANE_SPEF))" --block-instances "$(LANE_INSTANCES)" \
	  --design designs/iowaite_ime_2lane.json --config $(CHECK2_POWER_CONFIG) --name levels-power \
	  --jobs $(CHECK2_JOBS) --out $(CHECK2_OUT)/power

# Bad input of the scan check over both levels: the lane's database with one scan enable cut in its chain 1
# (tests/cases/scan_enable_cut.tcl), which the block's chains 2 and 8 pass through
scan-enable-cut-lane:
	@mkdir -p $(CHECK2_OUT)
	CUT_CHAIN=1 GOOD_DB=$(CHECK2_LANE_DB) BAD_DB=$(CHECK2_OUT)/lane_scan_enable_cut.odb $(PNR_RUN) tests/cases/scan_enable_cut.tcl

# The top's hand-off views read back as the chip reads them, as check-views reads the one-level block's:
# the abstract and the GDS against the routed top with both lanes in it, the ports of every view, and
# the models against the top's own timing at SS, TT and FF, which times the lanes by their views at the
# same corner. It reads the views that make top2-views wrote and builds none. CHECK2_VIEWS_DIR names
# another set, such as a bad input of tests/cases.
CHECK2_VIEWS_DIR ?= $(TOP2_VIEWS)
CHECK2_LANE_VIEWS ?= $(LANE_VIEWS)

check2-views:
	python3 scripts/check_views.py $(CHECK2_VIEWS_DIR) --name $(TOP2_VIEW_NAME) --cell $(TOP) --corner-case upper \
	  --block $(CHECK2_LANE_VIEWS)/ime_aes_lane.lef '$(CHECK2_LANE_VIEWS)/ime_aes_lane_{corner}.lib' \
	  --def $(CHECK2_TOP_FLOW)/final.def --layout "$(PNR_RUN)" --check views-top2 --out $(CHECK2_OUT)/views

# Bad input of the views check at the top (tests/cases/views_top2_bad.py), written from the good views
# into views_top2_bad/top and views_top2_bad/lane: one pin dropped from the abstract, the east outputs'
# clock-to-output arcs 10% slower in the TT model, the mirrored lane one lane width to the west in the
# GDS, and the lane's clock-tree paths 100 ps longer in its TT model. Check it with
# make check2-views CHECK2_VIEWS_DIR=build/checks2/views_top2_bad/top CHECK2_LANE_VIEWS=build/checks2/views_top2_bad/lane
views-top2-bad:
	python3 tests/cases/views_top2_bad.py $(TOP2_VIEWS) $(LANE_VIEWS) $(CHECK2_OUT)/views_top2_bad

# The project's own checks, for the targets that sign-off does not measure. The layout checks take the
# final layout unless CHECK_DB names another database, DEF or netlist, and the clock tree check takes
# extracted parasitics from CHECK_SPEF where it is given.
CHECK_OUT = $(BUILD)/checks
CHECK_DB ?= $(FINAL_DEF)
CHECK_SPEF ?=

.PHONY: checks check-utilization check-clock-gating check-vt check-clock-tree check-scan-shift check-reset-x check-power \
	check-views scan-enable-cut

checks: check-utilization check-clock-gating check-vt check-clock-tree check-scan-shift check-reset-x check-power \
	check-views

# The tool's log goes to a file and the check's own report to the terminal, or the log's end where the
# check did not finish
define layout_check
	@mkdir -p $(CHECK_OUT)
	@rm -f $(CHECK_OUT)/$(1).txt
	@CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_REPORT=$(CHECK_OUT)/$(1).txt \
	  $(PNR_RUN) scripts/check_$(1).tcl > $(CHECK_OUT)/$(1).log 2>&1; status=$$?; \
	  cat $(CHECK_OUT)/$(1).txt 2> /dev/null; \
	  grep -qs '^CHECK' $(CHECK_OUT)/$(1).txt || \
	  { tail -20 $(CHECK_OUT)/$(1).log; echo "CHECK $(subst _,-,$(1)) FAIL none -"; }; exit $$status
endef

# Cells and macros over the core within a point of 63%, and the outline 1.6 times taller than wide.
# The outline is sized at the floorplan from the synthesized netlist, so the floorplan is judged; the
# final figure, with the tree, hold and repair buffers, is reported by sign-off's placement check.
check-utilization: CHECK_DB = $(FLOW_OUT)/floorplan.def
check-utilization:
	$(call layout_check,utilization)

# Flops behind clock gates: at least 92%
check-clock-gating:
	$(call layout_check,clock_gating)

# SLVT cells among the standard cells: at most 28%
check-vt:
	$(call layout_check,vt)

# Insertion delay at most 380 ps and skew at most 60 ps over the flops and SRAMs, registers on port paths
# near the mean arrival, and clock-pin slew at TT, in every mode at SS, TT and FF
check-clock-tree:
	$(call layout_check,clock_tree)

# Shift through all 32 chains of the stitched netlist at 100 MHz
check-scan-shift:
	python3 scripts/check_scan_shift.py $(CHECK_DB) --layout "$(PNR_RUN)" --jobs $(THREADS) --out $(CHECK_OUT)/scan

# Bad input of the scan check: the final database with one scan enable cut in chain 7
# (tests/cases/scan_enable_cut.tcl), written beside the good one
scan-enable-cut:
	@mkdir -p $(CHECK_OUT)
	GOOD_DB=$(FLOW_OUT)/final.odb BAD_DB=$(CHECK_OUT)/scan_enable_cut.odb $(PNR_RUN) tests/cases/scan_enable_cut.tcl

# No unknown control output after both resets, in four-state simulation of the RTL
check-reset-x:
	python3 scripts/check_reset_x.py --simulator "$(SIM_RUN)" --out $(CHECK_OUT)/reset_x

# Power at full load, 30% load and idle from the workload, load30 and idle runs of the testbench on the
# routed netlist, standard cells and macros apart. The standard cells' idle and 30%-load power must be
# within 15% and 45% of their full-load power. It takes about 20 minutes with 4 jobs, most of them in the
# simulator's build of the netlist, so it runs in make signoff and not in the landing checks.
check-power:
	python3 scripts/check_power.py $(CHECK_DB) --layout "$(PNR_RUN)" --spef "$(CHECK_SPEF)" --jobs $(THREADS) \
	  --out $(CHECK_OUT)/power

# Size as built: synthesized cells and flops by unit against the plan, and the cells that layout adds, by
# kind. It fails where a cell falls in no kind or a kind the flow makes is missing.
SIZE_NETLIST ?= $(SYNTH_NETLIST)
SIZE_REPORT ?= $(CHECK_OUT)/size_report.txt
SIZE_LEF = $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef) \
	$(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)

.PHONY: size-report
size-report:
	@mkdir -p $(dir $(SIZE_REPORT))
	python3 scripts/size_report.py $(SIZE_NETLIST) $(CHECK_DB) --lef $(SIZE_LEF) --out $(SIZE_REPORT)

# The hand-off views read back as the chip reads them: the abstract and the GDS against the routed
# layout, the ports of every view, and the timing models against the block's own timing at SS, TT and FF.
# VIEWS_CHECK_DIR names another set, such as the bad inputs of tests/cases.
VIEWS_CHECK_DIR ?= $(VIEWS_OUT)

check-views: views
	python3 scripts/check_views.py $(VIEWS_CHECK_DIR) --def $(FINAL_DEF) --layout "$(PNR_RUN)" --out $(CHECK_OUT)/views

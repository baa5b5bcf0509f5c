# iowaite_ime: build, test and sign-off entry points
SHELL := /bin/bash
TOP := iowaite_ime
BUILD := build
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_JOBS ?= 8
# --record renews runs/signoff.csv, which the record check compares with
SIGNOFF_FLAGS ?=

include tools/tools.mk
include flow/flow.mk
-include scripts/checks.mk
-include flow/lane.mk
-include flow/top2.mk
-include scripts/checks2.mk

.PHONY: all test lint unit model signoff-ci signoff-early signoff clean

all: place

# Landing checks: lock, design, bench, mutants and coverage; the flow at full size through detailed routing and
# its gate (router violations, unrouted nets, negative slack not in signoff/pending); the floorplan and
# scan check; early sign-off on the placed design; equivalence of the routed netlist to the RTL
test: signoff-ci route check-route floorplan-gate signoff-early equiv

check-route: $(LAST_DB)
	python3 scripts/check_route.py $(FLOW_OUT)/reports signoff/pending --stage $(LAST_STAGE) \
		$(if $(filter eco,$(LAST_STAGE)),--modes $(ECO_MODES))

# The floorplan and scan check, passing items that signoff/pending lists as floorplan-ITEM
floorplan-gate: $(PLACED_DEF)
	-$(MAKE) --no-print-directory check-floorplan > $(FLOW_OUT)/floorplan_check.txt 2>&1
	python3 scripts/check_listed.py $(FLOW_OUT)/floorplan_check.txt floorplan signoff/pending

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci

signoff-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early

# The whole sign-off: every result rebuilt as far as its inputs changed (all of them in a clean
# checkout), through the ECO, GDS, views and equivalence, then the command and the project's own checks.
# Both run to the end, and either one fails the target.
signoff: $(FINAL_GDS) views equiv
	@grep -qF '"$(FLOW_OUT)/final.def"' $(SIGNOFF_CONFIG) \
		|| { echo "$(SIGNOFF_CONFIG) judges another layout than $(FLOW_OUT)"; exit 1; }
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) --no-print-directory -k checks CHECK_SPEF=$(FLOW_OUT)/final.spef || status=1; \
	exit $$status

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module $(TOP) $(RTL_FILES) tb/models/*.sv

unit:
	scripts/run_unit.sh

# Protocol models, outside CI
model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)/*

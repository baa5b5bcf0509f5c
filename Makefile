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

.PHONY: all test test-levels test-function-top2 test-function-others test-one-level lint unit directed line-rate model \
	signoff-ci signoff-ci-2lane signoff-ci-lane signoff-early signoff signoff-2lane clean

all: place

# Landing checks, in three chains side by side: the two-lane grade's layout (the lane, then the top on the
# lane's views), each through detailed routing and the ECO with its route gate (router violations,
# unrouted nets, negative slack not in signoff/pending), its floorplan and scan check (the top's passing
# items that signoff/pending lists), early sign-off on
# the placed level and equivalence of its final netlist; sign-off's lock, design, bench, mutant and
# coverage checks of the two-lane top; and the same checks of the one-level block and of the lane. The
# one-level block's layout leaves the landing checks, since it does not fit beside the two levels:
# test-one-level runs its former landing checks, and make signoff rebuilds it. The levels are laid out
# at the release runs' four threads, so that the landing checks rebuild the signed-off layout exactly
# (at eight threads the top comes out another layout of the same RTL).
TEST_LEVEL_THREADS ?= 4
TEST_SIGNOFF_JOBS ?= 4

test:
	$(MAKE) --no-print-directory -k -j 3 -O test-levels test-function-top2 test-function-others

test-levels:
	$(MAKE) --no-print-directory -k -j 1 THREADS=$(TEST_LEVEL_THREADS) SIGNOFF_JOBS=$(TEST_SIGNOFF_JOBS) \
		lane-ci check2-floorplan-lane top2-ci check2-floorplan-top-gate

test-function-top2:
	$(MAKE) --no-print-directory -j 1 SIGNOFF_JOBS=$(TEST_SIGNOFF_JOBS) signoff-ci-2lane

test-function-others:
	$(MAKE) --no-print-directory -k -j 1 SIGNOFF_JOBS=3 signoff-ci signoff-ci-lane

test-one-level: signoff-ci route check-route floorplan-gate signoff-early equiv

signoff-ci-2lane:
	signoff run signoff/iowaite_ime_2lane.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
		--out $(BUILD)/signoff/ci-2lane

signoff-ci-lane:
	signoff run signoff/ime_aes_lane.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
		--out $(BUILD)/signoff/ci-lane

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

# The whole sign-off of the two-lane grade: the lane to GDS and views, then the top on them to GDS and views, each level's
# whole run (the lane first, since the top's levels check reads its verdict), then the project's own
# checks over both levels and each level's floorplan check
signoff-2lane: lane-gds lane-views lane-equiv top2-gds top2-views top2-equiv
	status=0; \
	signoff run signoff/ime_aes_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/lane-full || status=1; \
	signoff run signoff/iowaite_ime_2lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/top2-full || status=1; \
	$(MAKE) --no-print-directory -k checks2 check2-floorplan-lane check2-floorplan-top || status=1; \
	exit $$status

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module $(TOP) $(RTL_FILES) tb/models/*.sv

unit:
	scripts/run_unit.sh

# Directed testbenches beside the locked bench, at both sizes unless DIRECTED_LANES names one
DIRECTED_LANES ?= 1 2
DIRECTED_BENCHES ?= flush_traffic flush_fills fill_wake early_return held_fill late_fill cold_stream release_pad hold_wait \
	refused_idle write_rate spread_return flush_east flush_amid set_conflict flush_steady fill_protect port_patience

directed:
	BUILD=$(BUILD) DIRECTED_LANES="$(DIRECTED_LANES)" DIRECTED_BENCHES="$(DIRECTED_BENCHES)" scripts/run_directed.sh

# Line rate at two lanes over many seeds, outside CI: workloads a and b of the line-rate testbench and the
# locked testbench's workload run, each into a table under runs/
LINE_RATE_SEEDS ?= 80
LINE_RATE_JOBS ?= 3

line-rate:
	set -o pipefail; status=0; \
	for workload in a b locked; do \
		BUILD=$(BUILD) scripts/line_rate_seeds.sh -w $$workload -j $(LINE_RATE_JOBS) -c runs/line-rate-$$workload.csv \
			2 1 $(LINE_RATE_SEEDS) | tail -n 1 || status=1; \
	done; \
	exit $$status

# Protocol models, outside CI
model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)/*

# iowaite-ime

iowaite-ime is the inline memory encryption and integrity engine of one DDR5 subchannel. It sits
between the request front end and the DRAM scheduler, collects writes into 64-byte lines, encrypts
them with AES-128 in counter mode and tags them with a 32-bit polynomial MAC over GF(2^32). Reads are
decrypted, checked against their stored tag and returned in request order, poisoned on a mismatch.
Counters and tags live in DRAM behind two 2-way metadata caches. The block is hardened flat in ASAP7
for 1.41 GHz at SS, 0.63 V, 100 C, with 17 SRAM macros.

<img src="doc/layout.png" alt="layout" width="240">

**Status: not signed off.** The open items are listed in `signoff/pending` and in the table below.

## Targets and results

Figures come from the runs named. "flow" means the layout flow's own reports on extracted
parasitics (`build/flow/reports/`), here from run ci1 in `runs/runs.csv`, the landing checks on a clean
clone, on the RTL of commit e2cc5dd (repeated as run ci3 on the final flow with the same figures); "bench" is sign-off's bench check, and
"own" the project's checks in `scripts/`. A whole sign-off run has not been made yet, so no figure here
is signed off. With one flat level, flat timing is the level's own timing.

| target | limit | measured | from |
| --- | --- | --- | --- |
| core_clk at SS, 0.63 V, 100 C | 709 ps | setup WNS -2.8 ps (routed; open) | flow, ci1 |
| hold at SS and FF, 8 ps uncertainty | >= 0 | +1.6 ps SS, +4.1 ps FF | flow, ci1 |
| clock insertion delay | <= 380 ps | 293-342 ps at SS | flow, ci1 |
| clock skew | <= 60 ps | 49 ps register spread at SS | flow, ci1 |
| port registers from the mean arrival | <= 30 ps | 28.9 ps at SS | flow, ci1 |
| router violations, unrouted nets | 0 | 0, fully routed | flow, ci1 |
| signals on M1-M7 | M1-M7 | signals M2-M7, clocks M4-M7 | own check_floorplan |
| utilization, outline | 63%, height 1.6 x width | 63.0%, 1.604 at the floorplan | own check_floorplan, ci1 |
| scan chains | <= 32 of <= 700 | 32: 13 (reg_clk) and 31 of 494-495 | own check_floorplan, ci1 |
| flops behind clock gates | >= 92% | 96.5% | own check-clock-gating, route6 |
| SLVT share of cells | <= 28% | 13.9% placed | own check_floorplan, ci1 |
| read release | <= 8 cycles | 6 | bench, release run |
| sustained line rate | <= 5.0 cycles a line | 9.99 at LANES = 1 (open: the goal is for 2 lanes, where it measured 5.2-5.5) | bench, workload run |
| bench runs | all pass | 10 of 10 | bench, ci1 |
| mutants | 26 of 30, 14 of 20 | both bars passed, 8 survivors | sign-off mutants, ci1 |
| early sign-off on the placed design | pass | placement, constrained, exceptions, sdc pass | ci1 |
| equivalence, routed netlist to RTL | proved | equivalent | flow, route6 |
| placed cells | about 82,000 | 109,532 routed, 91,976 synthesized (open) | flow, ci1 |
| SRAM macros | 17 | 17 | flow |
| static IR drop | <= 3% a rail | not run | |
| idle and 30%-load power | <= 15%, <= 45% of full load | not run | |
| DRC, LVS, antennas, coverage, gate simulation | clean, 90% | not run | |

The block is hardened at LANES = 1. Trial synthesis gave 116,417 cells at two lanes and about 92,000
at one, and the rule of the trial netlist takes the size nearest the planned 82,000 placed cells
(`runs/trial-synthesis.rst`). Both sizes are supported and tested by the bench.

## Using the repository

| command | what it does |
| --- | --- |
| `make test` | the landing checks, run by CI (`.ci/run`, about 20 minutes on 15 cores): sign-off's lock, design and bench checks, the flow at full size through detailed routing and GDS, the floorplan and scan check, sign-off's early check on the placed design, and equivalence of the routed netlist to the RTL |
| `make route gds` | the layout flow: synthesis, floorplan, placement, clock tree, routing, GDS, each stage in `build/flow/` and rerun only when its inputs change |
| `make views` | the hand-off views: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF, SDC |
| `make signoff` | the whole sign-off run and the project's own checks |
| `make checks` | the project's own checks (clock gating, SLVT share, utilization, clock tree, scan shift, reset X) |
| `make model` | the two protocol models (Murphi; outside CI) |
| `make unit` | the unit benches of the AES lanes, the MAC unit, the register port and the reference model |

The project needs the sign-off command `signoff` (version 1.6), Verilator, OpenROAD, Yosys, KLayout
and python3, plus the team's synthesis, layout, simulation and equivalence tools, which are named
with their versions and steps in `tools/README.rst`. Rumur is needed only for `make model`.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | the RTL, one module per file; SRAMs, clock gates and synchronizers behind `ime_sram_*`, `ime_clock_gate`, `ime_sync` and `ime_reset_sync` |
| `tb/` | the top-level testbench, its reference model and scheduler model, macro models, unit benches |
| `constraints/` | the SDC of the functional and scan-shift modes |
| `flow/` | the layout scripts, one per stage, and `flow.mk` |
| `tools/` | everything that names the team's tools |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `model/` | the protocol models |
| `doc/` | specification, interface specification, integration notes, design review |
| `runs/` | the run table and the records of the runs that decided something |

# iowaite-ime

iowaite-ime is the inline memory encryption and integrity engine of one DDR5 subchannel. It sits
between the request front end and the DRAM scheduler, collects writes into 64-byte lines, encrypts
them with AES-128 in counter mode and tags them with a 32-bit polynomial MAC over GF(2^32). Reads are
decrypted, checked against their stored tag and returned in request order, poisoned on a mismatch.
Counters and tags live in DRAM behind two 2-way metadata caches. The block is hardened flat in ASAP7
for 1.41 GHz at SS, 0.63 V, 100 C, with 17 SRAM macros.

<img src="doc/layout.png" alt="layout" width="240">

**Status: not signed off.** One whole sign-off run (run signoff1 in `runs/runs.csv`) passes every
check but two. The setup slack check failed only on a pending row that the run showed to be stale.
With the row gone, the slack check alone passes on the same layout (run slack2). The goal of 5.0
cycles a line is open, because it is stated for two lanes and the block is built with one. The open items are listed in `signoff/pending` and below.

## Targets and results

Figures come from the runs named in `runs/runs.csv`. "sign-off" is the whole run signoff1 of
`make signoff` on the RTL frozen at commit 6afa6fe, with the layout flow of commit 6e37ed1, at SS,
TT and FF in the func and shift modes with extracted parasitics. "own" is a check in `scripts/`, and
"ci4" the landing checks on a clean clone, which rebuilt the same layout. With one flat level, flat
timing is the level's own timing.

| target | limit | measured | from |
| --- | --- | --- | --- |
| core_clk at SS, 0.63 V, 100 C | 709 ps | setup +34.9 ps func, +120.9 ps shift | sign-off, signoff1 |
| hold at SS, TT and FF | >= 0 | +4.9 ps at FF, +11.0 TT, +16.5 SS, both modes | sign-off, signoff1 |
| clock insertion delay | <= 380 ps | 305 ps mean arrival at SS | sign-off clocks, signoff1 |
| clock skew | <= 60 ps | 42.6 ps at the registers | sign-off clocks, signoff1 |
| clock tree over flops and SRAMs, each corner and mode | 380 ps, 60 ps | 331 ps latest sink and 52.8 ps skew at SS, 35.1 ps at TT, 29.7 ps at FF; clock-pin slew 43.7 ps at TT | own check-clock-tree, signoff1 layout |
| port registers from the mean arrival | <= 30 ps | 26.8 ps | sign-off clocks, signoff1 |
| clock-pin slew | <= 60 ps | 28.5 ps | sign-off clocks, signoff1 |
| router violations, opens, shorts | 0 | 0 | sign-off routing, signoff1 |
| DRC, LVS | clean | 0 violations (81,419 markers of rules that stock blocks break, not judged); LVS pass | sign-off, signoff1 |
| antennas | clean | not applicable: the kit has no antenna rules | sign-off, signoff1 |
| static IR drop | <= 3% a rail | 1.98% (13.8 mV) | sign-off ir, signoff1 |
| power at full load | reported | 140.7 mW (47.6 mW cells, 93.1 mW macros from their views and a 1.5 mW allowance each) | sign-off power, signoff1 |
| idle and 30%-load power | <= 15%, <= 45% of full load | idle 9.9% (4.79 mW), 30% load 35.3% (17.07 mW) of full load (48.38 mW), standard cells at TT | own check-power, signoff1 layout |
| signals on M1-M7 | M1-M7 | M2-M7 | sign-off routing, signoff1 |
| utilization, outline | 63%, height 1.6 x width | 63.0% and 1.603 at the floorplan, 67.0% final | own check-utilization; sign-off placement |
| hand-off views against the layout and the block's own timing | agree | abstract, GDS and ports match the routed layout, nothing above M7; Liberty within 0.8 ps of flat timing at SS, TT and FF | own check-views, views1 |
| scan chains | <= 32 of <= 700 | 32: 62 (reg_clk) and 31 of 498-499; shift through every chain passes | own check-scan-shift, signoff1 layout |
| flops behind clock gates | >= 92% | 96.4% | own check-clock-gating, signoff1 |
| SLVT share of cells | <= 28% | 15.2% | own check-vt, signoff1 |
| no unknown control output after reset | none | none | own check-reset-x |
| read release | <= 8 cycles | 6 | sign-off bench, signoff1 |
| sustained line rate | <= 5.0 cycles a line | 10.01 at LANES = 1 (open: the goal is for two lanes, where it measured 5.2-5.5) | sign-off goals, signoff1 |
| bench, gate simulation | all pass | 10 of 10 runs, also in the four-state simulator on the same RTL and bench; synthesized and final netlists from four starts | sign-off, signoff1; own run of the four-state simulator |
| coverage | 90% lines and branches | 99.1% lines, 97.8% branches | sign-off coverage, signoff1 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (3 survivors, `runs/mutants-third.rst`) | sign-off, mutants3 |
| equivalence, crossings, structure | proved, listed | pass (90 crossings under 6 entries) | sign-off, signoff1 |
| placed cells | the frozen netlist's, about 110,000 (the sheet's 82,000 is an estimate) | 110,054 placed, 93,036 synthesized, 15,515 flops | sign-off, signoff1; own size-report, size1 |
| SRAM macros | 17 | 17 | sign-off macros, signoff1 |

The block is hardened at LANES = 1. Trial synthesis gave 116,417 cells at two lanes and about 92,000
at one, and the rule of the trial netlist takes the size nearest the sheet's 82,000 placed cells
(`runs/trial-synthesis.rst`). That figure is an estimate that the full function exceeds even at one
lane, so the planned size is the frozen netlist and its layout, counted by unit and by the kind of
cell that layout adds in the specification, section Size as built (run size1). The `cells` figure
of the locked limits (164,000) is a ceiling, not the plan. Both sizes build. The top-level bench runs at the size built, and the
keystream's unit bench at both.

## RTL freeze

The RTL is frozen at commit 6afa6fe. Its netlist holds 93,053 cells (15,515 flops) in 12,746 um2 of
standard cells, or 14,277 um2 with every flop counted as its scan twin, and the 17 macros take
14,224 um2. At 63% that sets a core of 45,240 um2, 167.2 um x 270.5 um, and a die of
171.5 um x 274.9 um, 1.6 times taller than wide (the specification, section Outline). Later RTL
changes need a reason from a report, a review row or a failing test. Commit ae7d8d4 is such a change: a metadata fill command
now waits while a write-back of its cache is not yet granted (design review row M-10, found by
the pipeline model and by the bench sequence m10_fill_behind_write_back). The layout and
sign-off figures above are those of 6afa6fe and need a new layout.

## Using the repository

| command | what it does |
| --- | --- |
| `make test` | the landing checks, run by CI (`.ci/run`): sign-off's lock, design, bench, mutant and coverage checks, the flow at full size through detailed routing and the ECO, the route gate (router violations, unrouted nets, negative slack at every corner and mode not in `signoff/pending`), the floorplan and scan check, sign-off's early check on the placed design, and equivalence of the final netlist to the RTL |
| `make eco gds` | the layout flow: synthesis, floorplan, placement, clock tree, routing, the ECO on the routed layout, GDS, each stage in `build/flow/` and rerun only when the content of its inputs changes |
| `make views` | the hand-off views in `build/views`: GDS, abstract LEF, netlist, Liberty and SPEF at SS, TT and FF, SDC of both modes; `make check-views` reads them back against the layout and the block's own timing |
| `make signoff` | every result rebuilt to GDS, views and equivalence, then the whole sign-off run and the project's own checks (about 90 minutes from a clean checkout, and about 30 more for the 23 planted faults of run faults1); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make checks` | the project's own checks (clock gating, SLVT share, utilization, clock tree, scan shift, reset X, power at idle, 30% load and full load, the views' readback) |
| `make size-report` | synthesized cells and flops by unit against the plan, and the cells that layout adds by kind (`runs/size-as-built.txt`) |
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
| `doc/` | specification, interface specification, integration notes, release notes, design review |
| `runs/` | the run table and the records of the runs that decided something |

# iowaite-ime

iowaite-ime is the inline memory encryption and integrity engine of one DDR5 subchannel. It sits
between the request front end and the DRAM scheduler, collects writes into 64-byte lines, encrypts
them with AES-128 in counter mode and tags them with a 32-bit polynomial MAC over GF(2^32). Reads are
decrypted, checked against their stored tag and returned in request order, poisoned on a mismatch.
Counters and tags live in DRAM behind two 2-way metadata caches. The block is hardened flat in ASAP7
for 1.41 GHz at SS, 0.63 V, 100 C, with 17 SRAM macros.

<img src="doc/layout.png" alt="layout" width="240">

*The one-lane block, layout one-route16 (`make doc-image`).*

**Status.** Main carries the mends of seven faults at the block's ports that were found after
release 2.0 (a flush that ended early, never, or only once writes stopped; STATUS.idle after a
refused partial line; the two-lane rate of write streams and of reads with spread returns;
requests whose metadata lines crowd one set; a lookup hold taken in ordinary traffic), and RTL
changes that shorten the top's setup paths without a change of function. Every level was laid out
again from the RTL of commit 3ef23d8 on an empty build folder at four threads: the lane (lane16),
the one-lane block (one-route16) and the two-lane top (top2-route16), the top with the clock-tree
and ECO changes of commit 443c6e8 (run record `runs/top2-clock-routed.rst`).

The lane's whole sign-off passes (run lane-signoff16, **SIGNOFF PASS**). The one-lane block's whole
sign-off (run one-signoff16) reads **SIGNOFF OPEN** on its listed line rate alone, and every own
check of the block passes, its clock tree among them.

The top is not signed off. Its whole sign-off (run top2-signoff16b, on layout top2-route16 with
lane16) reads **SIGNOFF OPEN**: every check passes but two, and both fail only on listed rows. Seven
of 13,503 clock pins see more than 60 ps of slew at TT, worst 91.8 ps at `u_request.wd_rd`, a late
launch register that the tree stage hung on a branch 84 um away, and the worst of the line-rate runs
at seeds 1, 3 and 33 reads 5.07 cycles a line against five. Setup is met by 17.9 ps at func SS,
hold by 8.3 ps at FF, and the port registers lie within 26.7 ps of the mean clock arrival against
35.45, where layout top2-route15 missed by 46.4 ps. All 34 planted faults are caught. An earlier
whole run on the same layout (run top2-signoff16) read SIGNOFF FAIL only because it began before
four pending rows that no longer failed were removed. Over both levels (run checks2-16) flat timing
passes (+12.2 ps setup at func SS, +8.9 ps hold at FF) and the top's views agree with its layout,
but the clock reaches its latest sink at 389.4 ps against 380 with 62.5 ps of skew at SS (listed).
Layout top2-route15 read 435.6 ps and 110.6 ps, and the layouts before the port mends 376.8 ps and
74.1 ps.

The two-lane line rate is 4.98 cycles a line at seed 1 of the workload run and 5.07 at worst over
its seeds 1 to 80. Full-line reads and writes under two keys, with requests and write beats sharing
the front end's six places, read a mean of 5.042 and at worst 5.159 over 2,000 seeds (run
line-rate16, `runs/line-rate-seven.rst`), so a chip should budget 5.16 cycles a line. At one lane
the workload run's mean over seeds 1 to 80 is 9.996 and the worst 10.05, and seed 1 reads 10.02
against the goal of 10.0 (listed). Every open item stands in `signoff/pending` with its figure.

Release 2.0 (commit beab582) and release 1.0 (commit 0449ef1) are described in the release notes
(`doc/release.rst`); the integration notes (`doc/integration.rst`) describe the two-lane top for
chip integration, with the as-built tables of release 2.0 and the line rate of main.

Release 1.0, the one-lane block hardened flat, was signed off at commit 0449ef1 (run signoff3,
release bars run release1). On main it builds in the outline of 173.232 um x 277.020 um that the
63% rule gave the closure's RTL, and fills 63.76% of it. Its layout one-route16 is of the current
RTL, and its whole sign-off (run one-signoff16) is told below. The
hold register and park skid are built at two lanes only, since they mend two-lane rates.

<img src="doc/layout_top2.png" alt="two-lane top" width="240">

*The two-lane top with its two lanes, layout top2-route16 (`make top2-doc-image`).*

The layout and sign-off scripts are in `flow/` and `signoff/`, and `tools/README.rst` names the
tools that run each step.

## Targets and results of release 1.0

Figures come from the runs named in `runs/runs.csv`. "sign-off" is run signoff3, `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit 0449ef1 on an empty build folder, at SS, TT
and FF in the func and shift modes with extracted parasitics. "own" is a check in `scripts/` that
the same `make signoff` ran on the same layout. With one flat level, flat timing is the level's own
timing. Figures that rest on the typical-only SRAM views are estimates.

| target | limit | measured | from |
| --- | --- | --- | --- |
| core_clk at SS, 0.63 V, 100 C | 709 ps | setup +24.4 ps func, +83.5 ps shift | sign-off slack, signoff3 |
| hold at SS, TT and FF | >= 0 | +6.1 ps at FF, +15.0 TT, +25.4 SS, both modes | sign-off slack, signoff3 |
| clock insertion delay | <= 380 ps | 296 ps mean arrival at SS | sign-off clocks, signoff3 |
| clock skew | <= 60 ps | 44.3 ps at the registers | sign-off clocks, signoff3 |
| clock tree over flops and SRAMs, each corner and mode | 380 ps, 60 ps | 321.9 ps latest sink and 45.6 ps skew at SS, 33.9 ps at TT, 28.7 ps at FF; clock-pin slew 40.4 ps at TT | own check-clock-tree, signoff3 |
| port registers from the mean arrival | <= 30 ps | 18.2 ps in func at SS (27.2 ps over all 4,215 registers of shift) | sign-off clocks, signoff3 |
| clock-pin slew | <= 60 ps | 29.8 ps at TT | sign-off clocks, signoff3 |
| router violations, opens, shorts | 0 | 0 | sign-off routing, signoff3 |
| DRC, LVS | clean | 0 violations (79,964 markers of rules that stock blocks break, not judged; 101 of 504 windows drawn); LVS pass | sign-off, signoff3 |
| antennas | clean | not applicable: the kit has no antenna rules | sign-off, signoff3 |
| static IR drop | <= 3% a rail | 1.98% (13.8 mV) on VDD, 1.83% on VSS | sign-off ir, signoff3 |
| power at full load | reported | 141.1 mW (48.1 mW cells, 93.1 mW macros from their views and a 1.5 mW allowance each) | sign-off power, signoff3 |
| idle and 30%-load power | <= 15%, <= 45% of full load | idle 10.0% (4.89 mW), 30% load 35.4% (17.26 mW) of full load (48.77 mW), standard cells at TT | own check-power, signoff3 |
| signals on M1-M7 | M1-M7 | M2-M7, nothing on M8-M9 | sign-off routing, signoff3 |
| utilization, outline | 63%, height 1.6 x width | 63.5% and 1.603 at the floorplan, die 171.5 um x 274.9 um (47,140 um2, goal at most 47,150) | own check-utilization; sign-off placement and goals |
| hand-off views against the layout and the block's own timing | agree | abstract, GDS and ports match the routed layout, nothing above M7; Liberty within 2.3 ps of the block's own timing at SS, TT and FF (0.6 ps at SS) | own check-views, signoff3 |
| scan chains | <= 32 of <= 700 | 32 chains, 62 (reg_clk) and 31 of 506 or 507 flops, 15,774 in all; shift through every chain passes | own check-scan-shift, signoff3 |
| flops behind clock gates | >= 92% | 96.4% | own check-clock-gating, signoff3 |
| SLVT share of cells | <= 28% | 15.2% | own check-vt, signoff3 |
| no unknown control output after reset | none | none | own check-reset-x, signoff3 |
| read release | <= 8 cycles | 6 cycles | sign-off bench and goals, signoff3 |
| sustained line rate at the one lane built | <= 10.0 cycles a line | 9.99 (no lane slot lost, `runs/line-rate.rst`) | sign-off bench and goals, signoff3 |
| bench, gate simulation | all pass | 10 of 10 runs on the RTL; synthesized and final netlists from four starts | sign-off, signoff3 |
| coverage | 90% lines and branches | 99.2% lines, 98.0% branches | sign-off coverage, signoff3 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (survivors 2, 8 and 95, `runs/mutants-third.rst`) | sign-off mutants, signoff3 |
| planted faults | each caught | 25 of 25: 20 design-review cases fail their bench run, 5 own checks fail on their bad input | sign-off faults, signoff3 |
| equivalence, crossings, structure | proved, listed | pass (90 crossings under 6 entries) | sign-off, signoff3 |
| placed cells | the netlist's own (the sheet's 82,000 is an estimate) | 112,064 placed, 94,020 synthesized, 15,778 flops | sign-off placement, signoff3; own size-report, size2 |
| SRAM macros | 17 | 17 | sign-off macros, signoff3 |

On main, in the outline of 173.232 um x 277.020 um, the block's whole sign-off on layout one-route16
(run one-signoff16, `make signoff THREADS=3 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record`) reads SIGNOFF
OPEN. It meets setup by 38.4 ps (func SS, 458.8 ps shift) and hold by 5.0 ps at FF, and gives
143.0 mW, 1.94% IR drop, no DRC violation (81,459 markers of rules that stock blocks break, not
judged), 98.5% lines and 97.1% branches, 28 of 30 and 18 of 20 mutants killed (survivors 1, 7, 90
and 98), and 30 of 30 planted faults caught. The one open item stands on a listed row: the workload
run reads 10.02 cycles a line at seed 1 against 10.0 (mean 9.996 over seeds 1 to 80). The own checks
of the same `make signoff` all pass: the clock tree (315.5 ps latest sink and 36.3 ps skew at SS),
utilization (63.76%), clock gating (94.64%), SLVT (14.00%), power (idle 13.4% and 30% load 37.2% of
full load), scan shift, reset X and the views' readback.

## Targets and results of the two-lane grade

Figures of this build of main (`runs/top2-clock-routed.rst`): the lane's whole sign-off
lane-signoff16 on layout lane16, the top's whole sign-off top2-signoff16b (`signoff run
signoff/iowaite_ime_2lane.toml -j 3 --record`) on layout top2-route16, both built at four threads
from an empty build folder, and the own checks over both levels checks2-16 (`make -k checks2
check2-floorplan-lane check2-floorplan-top`) on the same layouts. A miss stands in
`signoff/pending` with its figure.

| target | limit | lane | top and both levels | from |
| --- | --- | --- | --- | --- |
| core_clk setup at SS | >= 0 | +38.0 ps | +17.9 ps func, +511.3 ps shift; flat over both levels +12.2 ps | sign-off slack; own flat timing |
| hold at FF | >= 0 | +9.4 ps | +8.3 ps in both modes; flat +8.9 ps | sign-off slack; own flat timing |
| clock insertion and skew over both levels | 380 ps, 60 ps | 25.2 ps skew in the lane | 389.4 ps latest and 62.5 ps skew at SS (listed), 302.6 and 54.2 ps at TT, 256.4 and 52.5 ps at FF | own clock tree |
| port registers from the mean | <= 35.45 ps | 19.2 ps | 26.7 ps; the own check reads 32.1 ps at SS | sign-off clocks; own clock tree |
| clock-pin slew | <= 60 ps | 26.2 ps | missed: 91.8 ps at TT on 7 of 13,503 pins, worst u_request.wd_rd (listed); the own check reads 97.8 ps at SS | sign-off clocks; own clock tree |
| router violations, DRC, LVS | clean | 0, 0, pass | 0 router violations, DRC pass (100,625 markers of rules that stock blocks break, not judged), LVS pass | sign-off |
| static IR drop | 1.0% lane, 2.0% top | 0.29% | 1.98% (ideal supplies over the M7 pin shapes) | sign-off |
| power | reported | 29.3 mW a lane | 188.8 mW, each lane counted at 29.28 mW of its own run, SRAMs from their views and an allowance (an estimate) | sign-off power |
| idle and 30%-load power, standard cells of both levels | <= 15%, <= 45% of full load | | idle 9.0% (8.56 mW), 30% load 35.3% (33.65 mW) of full load (95.22 mW: top 36.4, each lane 29.4), standard cells at TT | own power |
| utilization, outline | 63%, die 1.6 x width | 66.6% (lane's own density) | 63.98%, die 183.168 um x 293.760 um (1.6038), 53,807 um2 | own utilization; sign-off goals |
| scan chains | <= 32 of <= 700 | 6 of 575 or 576 | 32: 62 (reg_clk), 12 through the lanes with the top's flops behind them (583 to 585), 19 of 700; shift passes | own scan shift, floorplan check |
| flops behind clock gates | >= 92% | | 95.60% | own clock gating |
| SLVT share | <= 28% | | 19.09% | own vt |
| no unknown control output after reset | none | | none at two lanes | own reset X |
| sustained line rate at two lanes | <= 5.0 cycles a line | | 4.98 at seed 1; missed at seed 33, 5.07 (listed); over 2,000 seeds of full-line reads and writes under two keys the mean is 5.042 and the worst 5.159, so a chip budgets 5.16 | sign-off bench and goals; `scripts/line_rate_seeds.sh`, runs line-rate15 and line-rate16 |
| read release | <= 8 cycles | | 6 cycles | sign-off bench and goals |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 100%, 100%; 30 of 30 and 19 of 20 | 99.2% lines, 97.5% branches; 28 of 30 and 18 of 20 (survivors 2, 32, 90 and 98) | sign-off |
| planted faults | each caught | none planted | 34 of 34 | sign-off faults |
| lane pins, views against flat | within 5 ps | | within 1.3 ps on every data pin of both lanes | own boundary timing |
| hand-off views | read back, within 3 ps of the layout | used by the top's flow and sign-off | every arc within 3 ps | own check2-views |
| equivalence | proved | pass | pass | sign-off |
| synthesized cells, flops | the netlists' own | 22,218, 3,453 | 77,534 cells, 13,439 flops at the top | sign-off; own clock tree |

The block is hardened at LANES = 1. Trial synthesis gave 116,417 cells at two lanes and about 92,000
at one, and the rule of the trial netlist takes the size nearest the sheet's 82,000 placed cells
(`runs/trial-synthesis.rst`). That figure is an estimate that the full function exceeds even at one
lane, so the planned size is the netlist and its layout, counted by unit and by the kind of cell
that layout adds in the specification, section Size as built. The `cells` figure of the locked
limits (164,000) is a ceiling, not the plan. Both sizes build. The top-level bench runs at the size
built, and the keystream's unit bench at both.

## RTL freeze

The RTL was frozen at commit 6afa6fe, and the outline with it: a die of 171.5 um x 274.9 um, 1.6
times taller than wide, for 14,277 um2 of scan-counted cells and 14,224 um2 of macros at 63%
(the specification, section Outline). Later RTL changes need a reason from a report, a review row
or a failing test. Two were made, and the outline stayed:

- Commit 1d66124: a write is taken in while an older read of its line waits in the lookup table,
  and its line's drain waits instead. The old intake stall cost the line-rate goal nine lane slots
  in the workload run (10.01 cycles a line, `runs/line-rate.rst`).
- Commit ae7d8d4: a metadata fill command waits while a write-back of its cache is not yet
  granted (design review row M-10, found by the pipeline model).

### Two-lane grade

The grade's RTL is frozen at commit ff3b436, whose last RTL change is 1943cd7, and the outline
with it. The die is 182.304 um x 291.600 um (1.5995 times taller than wide) around a core of
177.984 um x 287.280 um. The frozen netlists give 11,382 um2 of the top's cells counted as scan
flops (74,398 cells, 12,716 flops), 3,489 um2 for each lane's synthesized cells (22,218 cells, 3,453
flops) and 14,224 um2 of SRAMs, which fill 63.7% of that core (run top2-route2). The grade's RTL
changes were made for both sizes, each with its reason:

- Commit ea33a24: each lane holds its own entry register, the lane count comes from the define
  `IME_LANES`, and the lane is instantiated without override (review rows TL-1 and TL-3).
- Commit bb6ef13: the keystream holds of the reorder buffer are sized for two lanes, with
  assertions on their rate and overflow (review row TL-4).
- Commits 17c472f and addd5ed: the drain's line match moves to the intake's act cycle and the beat
  queue holds four writes, which had cost the two-lane workload lane slots (`runs/line-rate-two.rst`).
- Commits 495affe and 1943cd7: three fill slots a metadata cache with a three-line stream
  prefetch, and a release ahead of a pending pad write, without which the two-lane cold stream
  failed its bar (review row TL-7, `runs/line-rate-three.rst`).

Changes during closure, each for both sizes:

- Commits 4acd365, 235cecd, 128f458 and 3b33a34: clock-gate groups wider than about 64 registers
  are split by entry, field or quarter, so that each gate can stand among its registers, and the
  write buffer's drain start leaves every gate enable (it selects on the registers' inputs). The
  reason is the enable misses of run top2-route3 (`u_d_cg` -63.3 ps, `u_wd0_cg` -31.0 ps,
  `u_line_cg` -12.7 ps), whose gates stood 90 to 150 ps ahead of their registers.
- Commits f50a679 and c25fe48: the lookup registers a job's kind and slot at stage 4 on the
  ungated clock, so the drain result that frees a write line starts from registers (review row
  TL-8, setup -32.3 ps in run top2-signoff3).
- Commit 501ac1c: a metadata cache holds new probes once a victim tag read, write-back read or
  fill copy has waited seven cycles for a booked port, without which a flush with misses never
  ended (review row TL-9, directed testbench `ime_flush_traffic_tb`).
- Commits 3165b51 and 8cdbcd4: the beat queue holds eight writes, and a metadata fill goes
  straight into its cache when its ports are free, parking in the write buffer only otherwise.
  Fills and a full beat queue had cost the two-lane mixed window 200 lane slots (review row TL-13,
  `runs/line-rate-four.rst`).
- Commits 41db969 and 462e5e0: at two lanes a direct fill may load one or both beats a cycle
  later from the scheduler interface's arrival register, so that a port booked by a probe no
  longer parks it. Half the fills still parked at 5.02 cycles a line (review row TL-16,
  `runs/line-rate-five.rst`). One lane keeps the on-time fill, where the later timings moved only
  the bench's window figure.

Changes after release 2.0, each for both sizes:

- Commits 3e803bd, 7abd051, 12b98a6, 70b8b42 and b0ef1d7 (merged in 2369f3b and 877a306): FLUSH
  waits for the flush's write-backs to be taken east, misses may start fills during a flush walk,
  the merge slot is released after a refused partial line, a hold register stands behind the east
  write-data register and a park skid beside the write buffer's data port. Each was shown by a
  directed testbench that failed before (review rows P-1 and P-3 to P-6, `runs/port-faults.rst`).
- Commit 838c94e: the hold register and the park skid are built at two lanes only (one lane runs
  its write stream at 9.996 cycles a line without the hold register, and fills 63.69% of its
  outline). Commits fe561a3 and 145443e: the top's ECO gives early core port registers a clock
  buffer of their own and repairs shift mode to 25 ps without sizing cells down
  (`runs/top2-eco9.rst`).
- Commit 06df47f: a lookup job that has missed three times takes a hold on its metadata set until
  it hits, so requests whose metadata lines crowd one set are answered (review row P-2,
  `ime_set_conflict_tb`). Commit 564cacc: a flush waits only for the write lines in use when it
  starts, so it ends while writes keep arriving (`ime_flush_steady_tb`).
- Commit a78aed9: a tag update goes ahead of a fill copy in the MAC cache, and the lookup hold is
  chosen and ended from registers, which shortened the top's worst setup paths from -43.0 to
  -27.5 ps (`runs/lookup-hold-layout.rst`). Commit 8f4c447: the top's ECO sizes the leaf buffer of a
  late port register that it clocks alone.
- Commit 797a601: a lookup miss counts toward the hold only when it starts a fill, so a job that
  waits for a slow return, a free fill slot or a refused pin takes no hold (review row P-7,
  `ime_hold_wait_tb`; `runs/hold-fills-layout.rst`).
- Commits 718ced6, 76d5911, 069180d and 3ef23d8: the drain queue's head line and the send engine's
  line in registers, the write buffer's write data through one mux after a read-modify-write's
  read, no tag compare into a clock gate enable, the outputs gated by a copy of the synchronized
  reset of their own (which also carries the reset state to reg_clk), the arrival key registered
  at the scheduler interface's boundary, and no increment in the tag cache's writes. Each shortens
  a family of the top's setup paths without a change of function. Commit 00bd3ef gives the shift
  constraints' reset crossing the shift period, and commit 392553b keeps the ports' own
  buffers in the one-lane placement.

## Using the repository

| command | what it does |
| --- | --- |
| `make test` | the landing checks, run by CI (`.ci/run`), in three chains side by side: the lane's flow through detailed routing and the ECO, then the top's on the lane's views (both at the release runs' four threads, so the top's layout is the released one), each with its route gate (router violations, unrouted nets, negative slack not in `signoff/pending`), floorplan and scan check, early sign-off and equivalence; sign-off's lock, design, bench, mutant and coverage checks of the two-lane top; and the same checks of the one-level block and of the lane. The one-level layout no longer fits beside the two levels and has left the landing checks: `make test-one-level` runs its former landing checks, and `make signoff` rebuilds it |
| `make eco gds` | the layout flow: synthesis, floorplan, placement, clock tree, routing, the ECO on the routed layout, GDS, each stage in `build/flow/` and rerun only when the content of its inputs changes |
| `make views` | the hand-off views in `build/views`: GDS, abstract LEF, netlist, Liberty and SPEF at SS, TT and FF, SDC of both modes; `make check-views` reads them back against the layout and the block's own timing |
| `make signoff` | every result rebuilt to GDS, views and equivalence, then the whole sign-off run and the project's own checks (about two hours from a clean checkout in run signoff3, 20 minutes of it the 25 planted faults); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make lane-eco lane-gds lane-views` | the lane's flow in `build/lane/flow` and its hand-off views in `build/lane/views` (abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC, GDS) |
| `make top2-eco top2-gds` | the two-lane top's flow in `build/top2/flow`, on the lane's views |
| `make top2-views` | the top's hand-off views in `build/top2/views` (abstract, Liberty at SS, TT and FF each written in a session of its own, SPEF, SDC of both modes, netlist, GDS); `make check2-views` reads them back against the top's layout and its own timing |
| `make top2-doc-image` | the picture of the routed top, `doc/layout_top2.png` (drawn by OpenROAD from the final DEF; the committed picture is of run top2-route12) |
| `make signoff-2lane` | both levels rebuilt to GDS and views, the lane's and the top's whole sign-off runs, then the own checks over both levels (`make checks2`) and the floorplan checks of both levels (about three and a half hours from a clean clone in the release runs) |
| `make checks2` | the own checks over both levels: flat timing from both levels' netlists and parasitics with the boundary paths listed, the clock tree through both levels, utilization, clock gating, SLVT share, power at idle, 30% and full load, scan shift through every chain, reset X at two lanes, the top's views read back |
| `make checks` | the project's own checks (clock gating, SLVT share, utilization, clock tree, scan shift, reset X, power at idle, 30% load and full load, the views' readback) |
| `make size-report` | synthesized cells and flops by unit against the plan, and the cells that layout adds by kind (`runs/size-as-built.txt`) |
| `make directed` | the directed testbenches beside the locked bench (flush with retrying misses, flush with fills arriving, fill wake-up, early returns, a held fill, the late fill timings, a cold stream with slow fills, a release behind a pad write, STATUS.idle after refused partial lines, a write stream and a read stream with spread returns at the full line rate, a flush whose last write-backs meet a stalled scheduler, flushes written amid traffic, flushes that must end while reads and writes keep arriving, requests whose metadata lines crowd one set, jobs that wait for fills of a pinned set, a job whose own metadata lines come back slowly while other fills complete, reads of a set that refused writes keep busy), at both sizes; `ime_fill_wake_tb` at both sizes and `ime_cold_stream_tb` at one lane fail as listed misses; `DIRECTED_BENCHES` and `DIRECTED_LANES` pick some |
| `make line-rate` | the two-lane line rate over 80 seeds of the locked bench's workload run and of the two workloads of `ime_line_rate_tb`, into `runs/line-rate-*.csv` (outside CI, about an hour) |
| `make check2-boundary` | every data pin of both lanes timed with the lanes' timing views and flat over both levels, side by side |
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
| `tests/` | bad inputs of the own checks (`tests/cases/`) and the faults that sign-off plants in the RTL (`tests/faults/`) |

Lookup hold counted by fills, and the layouts of the mends
=========================================================

Two things were left open by the layouts of the lookup hold (run record "Layouts of the lookup hold
and the flush wait"). The hold was taken in ordinary traffic and cost line rate, and the top missed
setup by 16.1 ps with the clock tree, flat timing and the outline's fill over their targets. This
record covers the mend of the hold, the RTL changes for the top's paths, the layouts of both sizes
and their sign-off. The build folder was empty at the start, so the lane was laid out again from
its committed files first. Its ECO read +32.3 ps setup and +9.9 ps hold, as lane11 did.

When a job holds the hold
-------------------------

A job that missed woke at any fill of the cache it missed, and every miss counted toward the hold.
With three fills in flight and returns of up to 200 cycles, a job reached three misses while its
own fill was still on its way, or while every fill slot was busy. A younger drain whose pin was
refused three times handed the hold to the oldest write context. We counted the holds in workload a
of ``ime_line_rate_tb`` at two lanes, seeds 1 to 16, in scratch copies of the RTL with a print at
each hold:

=====================================================================  =====
Rule for a miss to count                                               Holds
=====================================================================  =====
every miss (a78aed9)                                                   188
no fill of the line on its way, or the pin refused                     97
the miss starts a fill, or the pin refused                             60
the miss starts a fill (commit 797a601)                                0
=====================================================================  =====

In the second row most counted misses found all three slots busy (``free 0`` at the cache), and a
hold on one set then held back other sets' misses whenever fewer than two slots were idle, which
counted again and chained holds. In the third row the holds came from refused pins of younger
drains. Neither kind of wait needs the hold to end: slots come free as fills end, and a refused
pin goes once the older write contexts are sent. The specification's section Forward progress
now says so.

Directed testbench ``ime_hold_wait_tb`` returns a job's counter and tag lines after 200 cycles
while fills of four other sets complete. On a78aed9 it failed at both sizes (8 holds at one lane,
5 at two; reads of the slow job's set sent east up to 213 cycles after they were queued, against
a bound of 60). On 797a601 it passes at both sizes (0 holds, longest 28 and 34 cycles), over
seeds 1 to 30.

While checking the set-conflict testbench we found that commit 06df47f had switched off its five
cold runs and its mixed run and left only the spread run that it added, under a 2,000 us
watchdog. Commit 3897fa2 puts them back. Every cold run meets its bound at both sizes, on a78aed9
and on the new RTL, which is slower in them but within the bounds (two lanes):

=================================  ==========  =========  =========
Cold run                           a78aed9     797a601    bound
=================================  ==========  =========  =========
8 requests, 8 lines, returns 60    1,023       1,655      3,520
8 requests, 8 lines, returns 24    716         967        2,368
8 requests, 4 lines, returns 60    854         1,125      3,520
8 requests, 4 lines, returns 24    636         923        2,368
16 requests, 8 lines, returns 24   1,346       1,758      4,736
spread run, 1,500 requests         147,607     183,855    none
=================================  ==========  =========  =========

The new rule takes the hold later in a crowded set, so those runs take longer. No job waits
past its bound.

Line rate
---------

``scripts/line_rate_seeds.sh`` over seeds 1 to 80 (mean and worst, cycles a line):

==========================  ==============  ==============  ==============
Workload                    31d36e7         a78aed9         3ef23d8
==========================  ==============  ==============  ==============
locked, two lanes           not run         5.009, 5.10     5.012, 5.07
a, two lanes                not run         5.011, 5.058    5.011, 5.090
b, two lanes                not run         5.039, 5.105    5.040, 5.100
locked, one lane            9.994, 10.03    10.001, 10.06   9.996, 10.05
==========================  ==============  ==============  ==============

The RTL of 718ced6 read the same means and worst figures (run line-rate15 is of 3ef23d8, whose
tables are ``runs/line-rate-*.csv``, written by ``scripts/line_rate_seeds.sh``). Every two-lane
run stays within the 5.11 that a chip is told to budget. The one-lane mean is back to that before
the hold. Seed 1 of the one-lane workload run, which the sign-off goal reads, is 10.02 on the new
RTL (run bisect15: 9.99 on 31d36e7, 9.97 on 06df47f and 564cacc, 10.01 on a78aed9, 10.02 from
797a601 on), and the same with the hold switched off at seeds 1 to 4.

A weakness of these figures showed up while we compared scratch copies. Copies of the RTL that
differ only in logic without effect read different figures at a seed: with the hold switched off,
registering ``miss_take`` instead of ``miss_dup`` into a flop that nothing then reads moved seed 1
of workload a from 5.012 to 5.007, and three other such copies read 5.025. The testbench and the
scheduler model draw from ``$urandom`` in several processes, and the simulator's order of those
processes follows the design's structure, so a change of structure likely gives another draw of
the same workload. A figure at one seed therefore moves by some hundredths with any RTL change,
and the means over 80 seeds are the better measure. This was not looked into further.

Shorter paths at the top
------------------------

Each trial below is the top's whole flow at four threads on the RTL named, with the lane rebuilt
from its committed files. "ECO" is the func SS slack of the flow's final timing.

============================  ========  ===========  =========  =========  ==========================================
RTL                           tree      global rte   detailed   ECO        worst after the ECO
============================  ========  ===========  =========  =========  ==========================================
first mend with the drain     -16.6     -75.5        -45.8      -38.0      send pointer cx_send to the command queue
queue head in a register                                                   address (-38.0), data SRAM read to write
718ced6                       -17.5     -114.0       -52.5      not run    tag cache rq quarters to its data SRAMs
069180d                       -20.9     -24.4        -9.8       -16.6      core reset to two sync resets, after the
                                                                           shift pass; func pass alone -6.1
3ef23d8                       +2.4      -85.3        -21.0      -49.5      u_core_reset.held to fe_req_ready
============================  ========  ===========  =========  =========  ==========================================

The RTL changes, each without a change of function: the drain queue's head and the send engine's
line are held in registers (718ced6), the write data of the write buffer's data SRAM take a
read-modify-write's old bytes through one mux, the caches keep the tag compare off their clock
gate enables (718ced6), the outputs are gated by a copy of the synchronized reset of their own
(76d5911), the arrival key is registered at the scheduler interface's boundary and the tag cache
drops the counter increment from its writes (069180d), and the reset state crosses to reg_clk from
the outputs' copy (3ef23d8).

On 069180d the ECO's functional pass met setup but for three arrival-key ends (-6.1 ps). The shift
pass then repaired core_rst_n to the register port's reset-state synchronizer, -99.6 ps before it,
by buffering the core reset's whole tree, and the functional reset paths fell to -16.6 ps. The shift
constraints bounded that path by the 5 ns budget plus the functional period, where their own
comment gives the mode's period (10 ns in shift). Commit 3ef23d8 moved the synchronizer onto the
outputs' reset copy, and the shift pass then slowed that copy instead (a BUFx2 with 104 ps of slew
on the way to fe_req_ready). The shift bound now takes the mode's period (commit 00bd3ef).

The last layouts (run top2-route15)
-----------------------------------

With the shift bound at the mode's period (commit 00bd3ef) the top's ECO met setup in both passes.
On the RTL of 3ef23d8 its stages read:

=====================================  ============
Stage (flow, func SS)                  top2-route15
=====================================  ============
clock tree                             +2.4 ps
global route, after its repair         -85.3 ps
detailed route                         -21.0 ps
ECO, functional pass                   +0.6 ps
ECO                                    +1.6 ps
ECO, shift mode                        +485.8 ps
hold after the ECO, FF                 +10.2 ps
=====================================  ============

The one-lane block's first sign-off on this RTL failed its electrical check, since placement's
timing repair had removed the port buffers of sched_rdata_id[0] and [1] once the arrival key was
looked up from those ports. Placement now keeps the functional ports' buffers (commits 392553b and
297f399; the first version also marked the scan ports' buffers, which the chain reordering
replaces, and stopped the tree stage with ODB-0362). No layout of the one-lane block on these
commits was finished in this session. Layout one-route16 and its sign-off are in the run record
"The top's clock after routing, on the RTL of the port mends".

``signoff run signoff/ime_aes_lane.toml -j 3 --record`` (run lane-signoff15)::

  SIGNOFF PASS ime_aes_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

``signoff run signoff/iowaite_ime_2lane.toml -j 4 --record`` (run top2-signoff15), excerpt::

  OPEN  slack        41 of 42 items passed, 975 s
          fail setup/func/SS: -0.000702 ns (at least 0), u_write_buffer.data_second_rel$_SDFF_PP0_/QN to
          u_write_buffer.wb_data1.u_macro/wd_in[5]; 1 of 30149 endpoints miss
  FAIL  clocks       11 of 16 items passed, 3100 s
          fail port_skew/func/SS/core_clk: 0.046379 ns (at most 0.03545), ...; 104 of 1589 port registers over
          fail slew/func/TT: 70.324 ps (at most 60), u_mac_unit.g_input_gate[1].hpow_part[13]$_DFF_P_/CLK; 41 of 13503 pins over
  FAIL  goals        3 of 5 items passed, 0 s
          fail pending/bench_line_cycles: nothing fails under the pending row ...: remove the row
          fail bench_max_line_cycles: 5.01 (at most 5) [open: ...]
  FAIL  faults       33 of 34 items passed, 2194 s
          fail lr4_beat_queue_scan_four: no item of bench:run/test=workload went from pass to fail
          (fail run/test=hazard: BENCH FAIL: cycle 74542: STATUS.idle never set after traffic ended ...)
  SIGNOFF FAIL iowaite_ime_2lane (not signed off): 26 passed; failed: clocks, goals, faults; open: slack

Hold +6.5 ps at FF, IR 1.81%, 189.4 mW (an estimate), DRC clean with 105,333 markers of rules that
stock blocks break, LVS, gate simulation, levels and crossings pass, 99.2% lines and 97.3%
branches, mutants 28 of 30 and 18 of 20 (survivors 2, 32, 90 and 98, as before), 77,534 synthesized
cells. The goals row of seed 1 was removed before the run ended, and the fault's entry now names
the hazard run. Fault tl9_probe_port_no_patience was caught by ``ime_port_patience_tb``.

The own checks over both levels (``make -k THREADS=4 checks2 check2-floorplan-lane
check2-floorplan-top``, run checks2-15): flat timing +1.6 ps setup and +4.6 ps hold, utilization
63.98%, clock gating 95.60%, SLVT 20.14%, power at idle 9.4% and at 30% load 35.6% of full load,
scan shift, reset X, the lanes' boundary and both floorplan checks pass. The clock over both levels
misses (435.6 ps latest and 110.6 ps skew at SS, a port register 60.7 ps from the mean, 90.8 ps of
clock-pin slew), and the top's Liberty view is 3.3 ps optimistic on the hold of sched_rdata[131]
against 3.0.

The clock is the price of this layout. The tree stage estimated the top's registers within 47.1 ps
(314.5 to 361.6 ps); after routing they span 93.5 ps (354.9 to 448.5 ps), with the latest behind the
gated leaves of the write buffer's line information and the MAC unit's inputs. Layout top2-route12
(RTL a78aed9) met every clock item and missed setup by 16.1 ps. No ECO of the clock was tried on
top2-route15, since a new whole sign-off would not have finished in this session.

Also open after this work
-------------------------

- The set-conflict testbench had been cut down since 06df47f, so the runs recorded as passing it
  between 06df47f and c2fd7b1 covered only its spread run.
- Fault tl9_probe_port_no_patience: see the sign-off below. The part of the patience that keeps
  a tag read, write-back read or fill copy from starving has no test, since no traffic that the
  block sustains was found to starve one.

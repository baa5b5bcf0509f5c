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
Workload                    31d36e7         a78aed9         718ced6
==========================  ==============  ==============  ==============
locked, two lanes                           5.009, 5.10     5.012, 5.07
a, two lanes                                5.011, 5.058    5.011, 5.090
b, two lanes                                5.039, 5.105    5.040, 5.100
locked, one lane            9.994, 10.03    10.001, 10.06   9.996, 10.05
==========================  ==============  ==============  ==============

Every two-lane run stays within the 5.11 that a chip is told to budget. The one-lane mean is back
to that before the hold. Seed 1 of the one-lane workload run, which the sign-off goal reads, is
10.02 on the new RTL (9.97 on 06df47f and 564cacc, 10.01 on a78aed9).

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

Also open after this work
-------------------------

- The set-conflict testbench had been cut down since 06df47f, so the runs recorded as passing it
  between 06df47f and c2fd7b1 covered only its spread run.
- Fault tl9_probe_port_no_patience: see the sign-off below. The part of the patience that keeps
  a tag read, write-back read or fill copy from starving has no test, since no traffic that the
  block sustains was found to starve one.

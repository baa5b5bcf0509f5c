Line rate at two lanes over 80 seeds of three workloads
=======================================================

Run line-rate6 measured ``line_cycles`` at two lanes over seeds 1 to 80 of three workloads, to give
the worst figure that sustained traffic of the specified kind reaches. The RTL is that of commit
564cacc, and nothing in it changed. The two-lane goal of one line every five cycles stays a listed
miss, and this run only measures it.

The run was ``make line-rate`` on the testbench and script of commit 8b0353e, which calls ``scripts/line_rate_seeds.sh`` once for
each workload with three runs at a time. The script builds each testbench once with the simulator
(sign-off file list, ``+define+IME_LANES=2``) and runs it with ``+period_ns=0.709`` and
``+seed=N``. The workloads are:

==========  ==========================================================================================
Workload    Traffic
==========  ==========================================================================================
a           ``ime_line_rate_tb +workload=a``: the workload of the interface specification (section
            Performance) under one key. 55% full-line reads, 70% of requests on a stream of 1,280
            lines and the rest on 128 other lines, returns 24 to 200 cycles in any order, 16 requests
            queued.
b           ``ime_line_rate_tb +workload=b``: half reads and half writes of full lines under two keys,
            half on a stream of 4,096 lines and half on 384 lines that recur no sooner than 80 requests
            apart, returns 24 to 64 cycles in any order, six requests and six write beats waiting.
locked      ``iowaite_ime_tb +test=workload``, the locked testbench's workload run (the mix of a under
            two keys). It prints the figure with two decimals.
==========  ==========================================================================================

Every run passed, so the figures are those of runs whose reads all came back with the data and
integrity that the reference model gives. The tables are ``runs/line-rate-a.csv``,
``runs/line-rate-b.csv`` and ``runs/line-rate-locked.csv`` (seed, ``line_cycles``, verdict), generated
by the script. Run line-rate7 has since written them again for the RTL of commit a78aed9 (run record
"Layouts of the lookup hold and the flush wait"), so the figures of this run stand in the text below.

Results
-------

==========  =====  =====  ================  ======  ==========  ===========  ============
Workload    Mean   Best   Worst (seed)      Median  Above 5.0   Above 5.07   Runs failed
==========  =====  =====  ================  ======  ==========  ===========  ============
a           5.013  4.982  5.120 (24)        5.011   58 of 80    2            none
b           5.040  4.995  5.088 (10)        5.035   79 of 80    10           none
locked      5.009  4.96   5.05 (16)         5.01    43 of 80    0            none
==========  =====  =====  ================  ======  ==========  ===========  ============

The script's summary lines::

  workload a: seeds 80, mean 5.013, worst 5.120 at seed 24, above 5.0: 58, above 5.07: 2, failed: none
  workload b: seeds 80, mean 5.040, worst 5.088 at seed 10, above 5.0: 79, above 5.07: 10, failed: none
  workload locked: seeds 80, mean 5.009, worst 5.05 at seed 16, above 5.0: 43, above 5.07: 0, failed: none

The worst figure that these workloads reach is 5.120 cycles a line (workload a, seed 24). That is
above the 5.07 that the locked bench's seeds gave before, and 12 of the 160 runs of a and b read
above 5.07. After seed 24 the next worst in a are 5.080 (seed 22) and 5.067 (seed 78).

On the locked bench the figure improved against the last 80-seed run (run port-faults, on the RTL of
877a306). Since then the lookup holds a set for a job that missed three times, and flushes wait only
for the write lines in use when they start.

============================  =====================  =========
Locked bench, seeds 1 to 80   877a306 (port-faults)  564cacc
============================  =====================  =========
mean                          5.012                  5.009
worst                         5.07                   5.05
above 5.0                     52                     43
============================  =====================  =========

Worst seeds of the locked bench
-------------------------------

Five seeds read 5.05. The bench prints the times of its window edges (``power_from_ns`` and
``power_to_ns``), and these give the window to the cycle, which ranks them. Run time is the wall
time of each run, with three runs side by side on a shared machine.

======  ===============  ==============  ===========  ===========  ========
Seed    ``line_cycles``  Window cycles   Reads alone  Cold stream  Run time
======  ===============  ==============  ===========  ===========  ========
16      5.05             6,058 (5.048)   5.00         5.00         1.7 s
60      5.05             6,058 (5.048)   5.45         5.02         2.0 s
78      5.05             6,058 (5.048)   5.00         5.23         2.1 s
58      5.05             6,056 (5.047)   5.44         5.00         1.7 s
45      5.05             6,056 (5.047)   5.62         5.00         1.8 s
======  ===============  ==============  ===========  ===========  ========

Every run of the locked bench took 1.5 to 2.1 s, and every run of the line-rate testbench 1.0 to 2.0
s. The whole target took 2 minutes with both builds current (11.5 minutes when the locked bench was
built again).

Where the slots go
------------------

We bound the lane-slot probe into a scratch copy of the line-rate testbench, with its window taken
from that bench, for a few seeds. In workload a the lost lane slots follow a full beat queue, as on
the locked bench, and the worst seeds lose the most::

  a, seed 24: probe: mixed: window 6144 cycles, 6021 blocks taken, 123 lane slots lost
  a, seed 24: probe: mixed: lane slots lost behind 'beat queue full' 116
  a, seed 24: probe: mixed: lane slots lost behind 'job table full' 7
  a, seed 1:  probe: mixed: window 6018 cycles, 5974 blocks taken, 44 lane slots lost

In workload b the slots are lost behind an empty front end. An earlier form of the testbench held a
new read while six write beats waited (85 slots lost that way at seed 55, 103 at seed 64). The
committed testbench makes a read wait for a request place only, and the figures above are from that bench. The
front end still runs empty, because a write must wait for room for its two beats while the block
holds earlier writes whose beats it has not taken in yet::

  b, seed 10: probe: mixed: window 6106 cycles, 6008 blocks taken, 98 lane slots lost
  b, seed 10: probe: mixed: lane slots lost behind 'front end empty' 55
  b, seed 10: probe: mixed: lane slots lost behind 'job table full' 43
  b, seed 1:  probe: mixed: lane slots lost behind 'front end empty' 88

So with six beats of room at the front end, the block's intake of write beats sets the rate of
workload b, where with unbounded room (workload a) the beat queue inside the block fills instead.

Checks of the testbench
-----------------------

The line-rate testbench builds and passes at one lane as well: 10.000 and 10.000 for seeds 1 and 2
of workload a, 10.001 and 10.001 for workload b. A scratch copy of the scheduler model that flips one
bit in the first beat of the 500th data line returned makes both workloads end with BENCH FAIL (the
read comes back poisoned where data was expected, and ERR_MAC reads 1 against 0). A copy that never
returns one read ended both with the no-progress check on that earlier form of the testbench (no
progress for 20,000 cycles, 399 reads checked).

Not run
-------

- One lane over 80 seeds, and any seed of the line-rate testbench at one lane beyond seeds 1 and 2.
- Sign-off's bench check, lint and ``make directed`` were not run on these commits. The RTL and
  the locked bench did not change.
- The worst seeds of a and b were not traced further than the probe counts above, and no RTL fix was
  tried.

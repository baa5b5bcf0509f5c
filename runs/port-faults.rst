Faults at the ports
===================

Six faults were reported against the RTL of commit 9e6d620 (the RTL of release 2.0) from runs of
legal traffic that the locked bench does not make. Each was traced in the RTL, mended at both sizes
where a mend was found, and given a directed testbench in ``make directed`` that failed on the RTL
before. The testbenches were built with the simulator from the sign-off file list and run at seed 1
with ``+period_ns=0.709``.

Causes and mends
----------------

FLUSH fell early (review row P-1). The metadata caches left their flush walk as soon as the
scheduler interface granted the last write-back its line buffer, while the command still waited in
the two-entry command queue. Each write-back granted during a walk is now marked, the mark follows
the command through the queue, the command register, the line buffer, the hold register and the
write-data register, and the status register leaves its wait only when no marked command or beat
remains. ``ime_flush_east_tb`` stalls the scheduler for 300 to 900 cycles once all but the last one
to three write-backs are taken; before the mend CTRL.FLUSH read 0 with two write-backs unaccepted
and a tag in memory read ``00000000`` after the core reset.

A flush amid traffic never ended (P-3). The walk waited at a pinned or busy way, while a miss could
start no fill during the walk. Misses now start fills during a walk; victim choice skips the way
the walk checks or writes back, and at a dirty way that a fill evicts the walk waits only for that
fill's write-back to be granted. ``ime_flush_amid_tb`` writes CTRL.FLUSH every 50 to 450 cycles
under mixed traffic; before the mend it made no progress for 10,000 cycles (cycle 16,785 at two
lanes, 19,274 at one).

STATUS.idle stuck after a refused partial line (P-4). The drain left its merge wait on the
lookup's refusal without releasing the reorder buffer's merge slot. It now releases it one cycle
later, from a register. ``ime_refused_idle_tb``: STATUS read 32'h0000_0000 for 4,059 cycles
before, and reads 32'h0000_0001 within 335 cycles after.

Write stream at two lanes (P-5). A write line held the scheduler interface's line buffer for six
or seven cycles, since the one-beat east write-data register takes a beat every second cycle. A
256-bit hold register behind it now takes a beat that cannot go east yet, and the line buffer is
free as its last beat leaves. ``ime_write_rate_tb``: 6.000 cycles a line before, 5.000 after at two
lanes. At one lane the same stream runs at 10.042 cycles a line (9.996 before): every 722 cycles
the oldest write context ends its lookup about 90 cycles after the next younger one and the lanes
lose 24 slots. Building the hold at two lanes only brought the locked bench's one-lane workload to
10.01, so the hold stays at both sizes and the one-lane miss is listed.

Reads with spread returns at two lanes (P-6). A release needed two data-port cycles of the write
buffer free of arrival parking, and with returns spread in time the parks cut the free cycles into
single ones. A one-beat park skid (256 bits and its line) lets a release keep the port when an
arrival meets its second read; the skid is written in the next free cycle and holds off every
other user of the port while full. ``ime_spread_return_tb``: 5.267 cycles a line before, 5.000 after.

Set conflicts (P-2), not mended. Cold requests whose counter and tag lines crowd one set of each
cache evict each other's half-fetched lines, and a fill slot waits in its victim choice while
retrying lookups keep the set busy. The reported stop of the mixed run on two sets did not repeat
on this RTL, but a related stop did. Making the retrying job wait and bounding the victim wait did
not mend it alone (one run went from 5,002 to 7,745 cycles); with the oldest write context keeping
the ways it holds, write-only runs finished within the bound but eight writes on four metadata
lines still stopped at one lane, and mixed reads and writes could still stall. That attempt was not
landed. ``ime_set_conflict_tb`` stays in ``make directed`` as a listed miss.

Results on the RTL
------------------

Directed testbenches at seed 1 on the merged RTL (commit 877a306 with the set-conflict testbench
of c66ed75), ``make directed``:

=======================  ===========  ===========
Testbench                One lane     Two lanes
=======================  ===========  ===========
flush_east               pass         pass
flush_amid               pass         pass
refused_idle             pass         pass
write_rate               fail 10.042  pass 5.000
spread_return            pass 10.000  pass 5.000
set_conflict             fail (3)     fail (3)
fill_wake                fail (12)    fail (12)
cold_stream              fail (1)     pass
the other six            pass         pass
=======================  ===========  ===========

``ime_set_conflict_tb`` on that RTL::

  cold run: 8 requests on 8 metadata lines of set 20, returns at 60 cycles: 6607 cycles (bound 3520)
  cold run: 8 requests on 8 metadata lines of set 21, returns at 24 cycles: 3489 cycles (bound 2368)
  cold run: 8 requests on 4 metadata lines of set 22, returns at 60 cycles: 1152 cycles (bound 3520)
  cold run: 8 requests on 4 metadata lines of set 23, returns at 24 cycles: 9472 cycles (bound 2368)
  BENCH FAIL: cycle 25020: 8 requests on one set not answered after 9472 cycles

(one lane; two lanes take 4,784, 3,182 and 1,570 cycles for the first three and stop in the same
fourth run).

Sign-off's bench check passes at both sizes (``--only bench``: 15 of 15 items at two lanes, 14 of
14 at one). Its mutant and coverage checks of the two-lane configuration pass (run mutants2-8:
survivors 90, 95 and 98; 99.2% lines, 97.2% branches).

Line rate over seeds
--------------------

``scripts/line_rate_seeds.sh 2 1 80`` builds the locked bench at two lanes and runs its workload at
seeds 1 to 80:

==========================  ===========  =====  =====  ==============  ============
RTL                         Seed 1, 3    Mean   Worst  Above 5.0       Bench fails
==========================  ===========  =====  =====  ==============  ============
9e6d620 (release 2.0)       4.95, 5.02   5.007  5.07   36 of 79        seed 17
rate fixes alone (8a1e37d)  5.00, 5.01   5.012  5.07   52 of 80        none
merged (877a306)            5.00, 5.01   5.012  5.07   52 of 80        none
==========================  ===========  =====  =====  ==============  ============

Seed 17 had failed on the cold stream's bar (5.88 against 5.75); its cold stream now runs at 5.00,
and the worst over the 80 seeds is 5.14. The workload itself is not faster: at seed 16 the lane-slot
probe counts 70 lost slots, 28 with the lookup table full, 23 waiting on metadata fills and 19 with
the beat queue full, none in the paths that these fixes touched. The two-lane configuration now
also holds the worse of its two workload runs to 5.0 (``bench_max_line_cycles``), which reads 5.01
and is listed in ``signoff/pending``.

Layout of the two-lane top (run top2-route8)
--------------------------------------------

The lane's RTL did not change, and its flow rebuilt the released lane exactly (the lane's whole
sign-off, run lane-signoff8, gives the figures of release2-lane: +38.0 ps setup, +9.4 ps hold,
24,413 placed cells). The top was laid out four times at four threads before the layout that was
signed off:

1. The main RTL before the fixes, with the tree stage's new buffer sizing: clknet_6_0_0 went from
   BUFx4 to BUFx24 (147 to 61 ps of estimated slew at SS on 17 loads), and after the ECO the worst
   register clock pin read 68.4 ps at SS (about 50 ps at TT, where sign-off's limit of 60 ps is
   judged). The release layout had 100 ps at TT.
2. The rate fixes' RTL stopped at placement: ``scan: 62 reg_clk and 13311 core_clk flops exceed
   1 + 19 chains of 700``. The hold register and the park skid add about 520 flops. The stitch
   now puts the flops beyond the top's 19 chains on the lane chains, which hold 575 or 576 of 700.
3. The merged RTL with those flops ahead of the lanes closed at -7.8 ps after the ECO: mac_tag0,
   clocked at the registers' mean, launched the MAC cache's state gate enables through an
   OAI21x1 (the largest size) into five gates. A higher area price and a higher effort of the
   ECO's repair gained nothing. Moving the macro's clock buffer 43.6 ps up the routed tree closed
   it at +9.9 ps, and the ECO's late-SRAM step now does that for a macro at the mean that launches
   a failing end. That layout's final netlist then failed equivalence at
   ``u_keystream.u_lane[1].scan_in[5]``: a hardened block's inputs are compared with the RTL,
   where the lane's scan inputs come from the ports.
4. The surplus flops follow the lanes instead (1 or 2 behind each of the twelve lane chains).

Stage by stage on the signed-off layout (worst setup and hold at SS and FF, ps):

===========================  ======  =====  ==================================================
Stage                        Setup   Hold   Worst end
===========================  ======  =====  ==================================================
clock tree (estimated)       -42.2   10.1   u_core_reset.held to fe_wdata_ready
global route, repaired       -43.0   10.2
detailed route               -23.7    6.2   wb_data1 to itself (write buffer data path)
ECO, func                    +10.0   10.1
ECO, shift                   +9.5    10.1
===========================  ======  =====  ==================================================

The clock over both levels after the ECO: latest sink 376.8 ps and spread 74.1 ps at SS, 286.4 ps
and 55.3 ps at TT, 235.3 ps and 46.9 ps at FF (own check, run checks2-8). The SS spread comes from
the top's registers (303.0 to 377.1 ps), with mac_tag0 moved up.

The top's own checks over both levels (run checks2-8, ``make checks2``) pass but for two: the clock
tree (skew 74.1 ps at SS against 60, port register ``u_reg_port.state_q[2]`` 41.7 ps off the mean,
and the SRAM ``ctr_data1`` at 69.2 ps of clock-pin slew at TT) and the views' readback, whose first
run crashed while the views were being written again and whose second run finds one item::

  FAIL  timing/SS/west/input/setup: fe_req_valid: block slack 39.3 ps, model 35.8 ps (slack -3.6 ps, at most 3.0)

Flat timing +9.6 ps setup and +9.8 ps hold, utilization 63.74%, clock gating 96.07%, SLVT 20.73%,
reset X, scan shift, power (idle 8.7% and 30% load 34.9% of 97.03 mW of cells), the lanes' boundary
(1.2 ps) and both floorplan checks pass. The floorplan check of the top first counted the 17 flops
behind the lane chains as off every chain (13,362 of 13,379) and was corrected.

One-lane block (run one-signoff8)
---------------------------------

``make signoff THREADS=4 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` on the same main, in the outline of
release 2.0. The run started beside the lane's sign-off and, for its last half hour, beside the
top's; no check was cut short. It reads::

  FAIL  faults       28 of 30 items passed, 2691 s
        error utilization_wide: the command fails without the fault: make[1]: *** [scripts/checks.mk:31: check-utilization] Error 1
        fail tl9_probe_port_no_patience: the command exited with 0 and did not print 'DIRECTED flush_traffic_lanes1 FAIL'
  SIGNOFF FAIL iowaite_ime (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record

The own utilization check reads 64.20% against 63 +- 1%: the hold register and the park skid are
built at both sizes, and the outline was sized for the RTL before them. With the fault
tl9_probe_port_no_patience planted, ``ime_flush_traffic_tb``, ``ime_flush_amid_tb`` and
``ime_flush_east_tb`` all pass at both sizes, since misses may now start fills during a flush walk.
Every other check passes: setup +25.7 ps (func SS), hold +6.6 ps, 116,921 placed cells, 9.98 cycles
a line, 142.8 mW, IR 1.94%, DRC and LVS clean, coverage 98.4% lines and 96.9% branches, mutants 28
of 30 and 16 of 20.

A search for traffic that catches fault tl9_probe_port_no_patience again (an exploratory testbench
at two lanes, not in the tree) found none: with the fault planted the longest port wait grew by one
to three cycles at most. Since every miss now starts a fill or finds one running, only drains refused
a pin still retry without a wait, and starving a write-back read or a fill copy needs three such
drains at once. The same search stopped the clean RTL once: three families of data lines on each
of four sets, 90% writes, east write data ready in half the cycles and returns of 150 to 200 cycles
gave 24,314 refused pins in 27,493 lookup launches, STATUS.idle never set and CTRL.FLUSH stayed 1,
while the faulted RTL finished the same run. It is listed (``probe-refused-pins``) beside row P-2.

Not done: the one-lane outline for this RTL, a testbench that starves a port waiter, and a fault
for each of the new mends.

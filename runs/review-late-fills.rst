Review of the late direct fills
===============================

Run review-late-fills read the late direct fills of commits 41db969 and 462e5e0 (design review row
TL-16) against the metadata cache's port reservations and the scheduler interface's arrival path,
and tried to show each suspicion with a testbench. At two lanes a fill that meets a booked cycle
may load its second beat, or both beats, one cycle later from the arrival register. The reading
found no fault in function, and no run shows one. It found two weaknesses around the change and
one bench limit that is missed at a seed other than sign-off's. Every run used the simulator at
two lanes with ``+period_ns=0.709`` on commit 552fd07 (the RTL of 462e5e0) unless a line says
otherwise.

What was checked
----------------

The arrival register is loaded in every cycle in which the boundary register holds a beat, and
the interface specification returns a line as two beats on consecutive cycles. One cycle after a
fill's first beat the arrival register therefore holds beat 0, and two cycles after it beat 1,
whatever arrives next. Another line parks or is checked from the arrival register only when its
own first beat was marked for parking, which a direct fill clears, so a parked line or an arrival
check never shares those two cycles with a late load.

In the cache, each owner of the modify register books its data write for the cycle after its
load (a fill beat, a copy, a tag update, an increment), so the modify-register terms of the two
later timings are implied by their data-port terms. A copy cannot start in the arrival cycle of
a direct fill, and in the next cycles it meets the fill's booked load. A tag update may read and
capture between the two beats of the second-late timing, which is consistent. The fill's slot
register is next written by an arrival two cycles later, after the last late load has used it.
A fill slot stays waiting until its tag write, so the flush walker, which waits for every slot to
be idle, and victim choice see the line as filling until it is complete. A core reset clears the
four timing flops. At one lane ``LATE_FILLS`` is 0 and the later timings are constant zeros.

The new directed testbench ``ime_late_fill_tb`` keeps four hot metadata lines busy with reads and
writes (probes, increments and tag updates) while 400 cold requests, a third of them writes, miss
on metadata lines of their own. Returns are spread over 24 to 63 cycles, a flush runs halfway, and
at the end every cold line is read again and a flush writes back every dirty metadata line, so
the model checks counters and tags as well as data. A probe bound beside it
(``tb/probes/late_fill_probe.sv``, diagnosis only) counts the timings taken. At seed 1::

  late fill probe: counter on time 675
  late fill probe: counter second late 242
  late fill probe: counter both late 214
  late fill probe: counter parked 309
  late fill probe: MAC on time 752
  late fill probe: MAC second late 196
  late fill probe: MAC both late 259
  late fill probe: MAC parked 239
  late fill probe: counter late beat with a MAC fill taken in 38
  late fill probe: MAC late beat with a counter fill taken in 46
  late fill probe: late load with a data line in the boundary register 186
  late fill probe: late beat with a parking line in the boundary register 211
  late fill probe: counter increment capture between beats 33

No late load met a line parking or checked from the arrival register (the probe counts both,
and neither appears). A tag-update capture between the beats was never reached at seeds 1 to 16.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Run
     - Result
   * - ``make directed DIRECTED_LANES=2 DIRECTED_BENCHES=late_fill``
     - PASS, 38,411 cycles, 2,357 reads checked, 306 metadata write-backs
   * - ``ime_late_fill_tb`` with the probe, seeds 1 to 16
     - PASS at every seed
   * - ``make directed DIRECTED_LANES=1 DIRECTED_BENCHES=late_fill``
     - PASS (on-time fills only)
   * - ``ime_late_fill_tb``, RTL without the data and tag terms of the later timings
     - FAIL at seed 1, 195 failed checks, poisoned reads from cycle 4,402
   * - ``ime_late_fill_tb``, RTL without the modify-register terms of the later timings
     - PASS at seed 1, with the same 38,411 cycles and the same timing counts as the RTL
   * - Locked bench, tests miss, hazard, short, reset, workload and tamper
     - PASS at seeds 2 to 6
   * - Locked bench, the same tests with keys, release and idle
     - PASS at seeds 7 to 40, except workload at seed 17 (row TL-17)
   * - Locked bench, workload
     - PASS at seeds 1 to 80, except seed 17
   * - Locked bench, RTL without the data and tag terms of the later timings
     - FAIL in miss, workload, hazard and short at seed 1, poisoned reads

The two RTL copies were scratch copies with ``fill_second_late`` and ``fill_both_late`` cut down
to their modify-register terms, and to their data and tag terms. The locked bench was built with
the simulator from the sign-off file list, as ``make directed`` builds its testbenches.

Line rate and cold stream over 80 seeds
---------------------------------------

The workload run at seeds 1 to 80, on the RTL and on a copy with ``LATE_FILLS`` tied to 0 at two
lanes (the fills of 5fd7d88; seeds 1 to 3 give the figures of run line-rate5)::

  late fills:    line_cycles mean 5.007, max 5.07, 37 of 80 seeds over 5.0; cold stream mean 5.20, max 5.88
  on-time only:  line_cycles mean 5.023, max 5.12, 57 of 80 seeds over 5.0; cold stream mean 5.28, max 5.77

The late fills help on average, but the goal of 5.0 holds at seed 1 (4.95) and not at 37 other
seeds. The cold stream misses its limit of 5.75 at one seed in 80 with either RTL: seed 17 with
the late fills (5.88, and 5.17 without them) and seed 14 without them (5.77). At seed 17 the
stream stops for 158 cycles at line 0x600027, behind the counter fill of its third metadata line,
which went east 55 cycles before the measured window and returned after 187 cycles. Without the
late fills the same fill went east 259 cycles earlier, since its fill slot came free sooner, and
returned after 159. Which seed misses follows from the return delays drawn, and each RTL misses at
one seed in 80, so we do not count it against the change.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 27 7 22 30 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - TL-17
     - Found by this review's seed sweep, not caused by the late fills. The workload run's cold
       stream misses its limit (5.75 cycles a line) at seed 17 with the late fills (5.88) and at
       seed 14 without them (5.77), one seed in 80 either way. A counter fill of the stream's
       third metadata line returns after 187 of the scheduler's 200 cycles while the prefetch
       lead is still building, and the stream stops for 158 cycles.
     - minor
     - None yet. Sign-off judges seed 1 (5.24). A stream found at its second request could
       prefetch four lines for its first metadata lines, or the cold stream's margin could be
       restated for the slowest return.
     - Locked bench ``+test=workload +seed=17`` at two lanes fails with ``dr3_cold_stream: 5.88
       cycles per line, limit 5.75`` (run review-late-fills).
     - open
   * - TL-18
     - Found by the reading. The specification's section Lookup and metadata still says that a
       fill goes straight in only when the data port is free in the two cycles after its
       arrival and the tag port in the second, and its port budget says that about half the
       fills park (run line-rate4). At two lanes a fill may also load its second beat, or both
       beats, from the arrival register a cycle later, so a reader who verifies from the
       specification would take those port uses for conflicts. The scheduler interface's
       comment above its park decision also still speaks of both beats from the boundary
       register.
     - minor
     - Describe the three timings, their bookings and ``LATE_FILLS`` in the specification, with
       the parked share of run line-rate5. The RTL comment waits for the next RTL change.
     - Reading only.
     - open
   * - TL-19
     - Found by the reading and shown by a scratch copy of the RTL. Fault
       lr4_fill_direct_over_reservations weakens only the on-time check, and lr5 only the late
       data source, so no listed fault puts back the data and tag checks of the two later
       timings. Without them the bench fails four runs at seed 1 and ``ime_late_fill_tb`` fails
       with poisoned reads, but sign-off's fault check would not see that check go.
     - minor
     - Add a fault patch that drops the data and tag terms of ``fill_second_late`` and
       ``fill_both_late``, listed at two lanes with ``bench:run/test=miss`` and the directed
       testbench.
     - Scratch-copy runs of the locked bench (miss, workload, hazard, short) and of
       ``ime_late_fill_tb`` (run review-late-fills).
     - open

Not run
-------

Sign-off's bench, fault and mutant checks were not run on these commits here, and neither was
``make test``. The four-state reset bench and the equivalence proof were not run. A core reset
lands in the middle of late fills only by chance in the locked bench's reset test (passes at seeds
2 to 40), and no testbench forces it into the two cycles between a fill's arrival and its last
load. The RTL was not changed.

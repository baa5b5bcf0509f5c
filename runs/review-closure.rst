Review of the closure's RTL changes
===================================

Run review-closure read the closure's changes on commit 2d70b58 against the ordering rules of
the specification, and tried to show each suspicion with a testbench. The changes were the
eight-entry beat queue (3165b51), the direct metadata fills as merged with the clock-gate split
(8cdbcd4, 9ecc262), the probe hold for a waiting port (501ac1c) and the registered kind and slot
of a lookup result (f50a679, c25fe48). One case fails a testbench and is design review row TL-11.
The rest held. Every run used the simulator at seed 1 and ``+period_ns=0.709`` unless a line says
otherwise.

Late wake-up after a fill
-------------------------

A job that misses on a line that a fill slot is already fetching starts no fill of its own and
waits for that one. Its miss is decided at the cache's stage 2, and the lookup moves it into its
wait state at the end of stage 3. If the fill completes in either of those two cycles, the job's
wait begins after the completion. It then waits for the next fill of the cache to complete, or
for the cache to have no fill active, with its line already present.

We counted these waits in the locked bench with a probe bound beside it (``tb/probes/fill_wake_probe.sv``,
diagnosis only), at two lanes::

  workload  probe: fill waits whose fill had completed before the wait began 1, 1 cycles in all, longest 1, 0 over 40
  miss      probe: fill waits whose fill had completed before the wait began 47, 1558 cycles in all, longest 150, 16 over 40
  hazard    probe: fill waits whose fill had completed before the wait began 0, 0 cycles in all, longest 0, 0 over 40

The new directed testbench ``ime_fill_wake_tb`` runs a 4 KB stride of writes and reads (160
metadata lines) and 400 scattered reads and writes over 256 metadata lines, and fails every wait
that began after its fill completed and lasted more than 16 cycles. Data and the memory image are
checked as in the bench.

=====================  ===============  ===========  ==========================
RTL                    lanes            late waits   longest, failed checks
=====================  ===============  ===========  ==========================
2d70b58                2                18 of 8,589  96 cycles, 12
2d70b58                1                11 of 8,784  101 cycles, 5
3165b51 (before the    2                57 of 8,847  190 cycles, 25
direct fills)
=====================  ===============  ===========  ==========================

So the case is older than the direct fills, which complete a fill sooner and made it rarer. It
costs latency, not data, and the miss run is where it shows. The fix is left to the RTL owner
(row TL-11, status open). The testbench stays in ``make directed`` and fails there, and the
miss is listed in signoff/pending.

Checked and held
----------------

``ime_flush_fills_tb`` writes 48 metadata lines dirty, then sends 32 reads of other metadata
lines and 16 writes beside them, and requests a flush 20 cycles later. The flush walk then meets
fills that arrive and are taken straight in or parked, and evictions with write-backs. Every read
is checked, the flush is repeated at the end, and the memory image is compared::

  summary: flush behind fills, 13517 core cycles, 92 reads checked, 128 metadata write-backs
  summary: during the flush 4 fills taken straight in, 2 parked
  summary: probes held for a waiting port in 360 cycles, at most 4 in a row
  BENCH PASS

=============================  ==========================  =========================  ======
run (two lanes)                fills in the flush walk     longest probe hold         result
=============================  ==========================  =========================  ======
seed 1                         4 direct, 2 parked          4 cycles                   pass
seed 2                         3 direct, 3 parked          4 cycles                   pass
seeds 1 to 3, command ready    3 to 4 direct, 2 to 3       4 cycles                   pass
15%, write data ready 30%      parked
seed 1, 5% and 10%             3 direct, 3 parked          4 cycles                   pass
one lane, seed 1               5 direct, 1 parked          4 cycles                   pass
=============================  ==========================  =========================  ======

Fault lr4_fill_direct_over_reservations fails this testbench at two lanes (a poisoned read of
0000200020 and ERR_MAC 1 against 0), so its checks see a direct fill that breaks a reservation.
The back-pressure runs use its plusargs ``+cmd_ready_pct`` and ``+wdata_ready_pct``.

The locked bench at two lanes passes sign-off's bench check, 15 of 15 items with its eleven runs
(``signoff run signoff/iowaite_ime_2lane.toml --only bench``, 143 s, line_cycles 5.02,
release_cycles 6). The
probe counted 129 fills taken straight in and 131 parked in the workload run, about half as the
specification says, and no cycle of probe hold in the workload run (212 in the counter cache and
7 in the tag cache in the miss run).

Not shown
---------

- The fill's decision to go direct is combinational from the caches' booking registers through
  the scheduler interface's parking choice into the write buffer's port grant and back to the
  caches' fill copies. This review ran no timing, and the path is judged by the top's next
  layout.
- The probe hold was not driven into a long hold. By the code a hold ends once the bookings
  made before it expire, since nothing the waiter needs is booked by a held probe. No run saw
  more than four cycles.
- The registered kind and slot cannot go stale, since a lookup entry is busy from launch to
  result and nothing cancels it. The lookup's assertion comparing them with the table held in
  every run above.
- Reset and scan shift were not run for these changes beyond the locked bench's reset run. The
  new unreset registers (the direct fill's slot, the result's kind and slot) are read only
  behind a valid that is reset.

``make directed`` now compiles the testbenches with little C++ optimization (``-O1`` and
``-O0``). The locked bench with the probe took 11 minutes to compile at the default level, a
directed testbench takes about 80 s at the new one, and each runs for a few seconds.

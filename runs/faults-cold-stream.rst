Faults caught on a slow cold stream and at the read release
===========================================================

With the late direct fills two planted faults of the two-lane configuration passed every bench run
and both directed testbenches of the metadata fills (runs faults6 and faults6a).
``tl7_two_fill_slots`` leaves each metadata cache two fill slots instead of three.
``lr3_release_behind_pad`` makes a release wait while a pad write is pending. The bench's cold
stream judges only the stream's rate, which both faults kept under its limit of 5.75 cycles a line
(5.12 to 5.53 at seeds 1 and 3).

The testbenches
---------------

Both testbenches drive and observe the top's ports alone, with the locked scheduler model, and set
the model's delay from each read command's address in the cycle the model takes it. Every response
is checked against the reference model, and each run ends with the memory image and ``ERR_MAC``.

``ime_cold_stream_tb`` queues a cold stream of 320 reads (20 metadata lines) at once, so the front
end offers a read in every cycle. Every metadata fill returns after 200 cycles, the scheduler's
slowest return, and every data read after 24. The specification (Lookup and metadata) derives the
prefetch depth from this case. At two lanes a metadata line lasts 80 cycles and a slow fill takes
about 215, so the stream needs three lines in flight and three fill slots a cache. The testbench
checks three things:

- When the stream's first read of metadata line K is taken in, lines K, K + 1 and K + 2 of both
  caches have gone east (from line 2 on, 108 checks).
- Each cache had three metadata reads in flight at once, from command to first beat.
- The rate between reads 32 and 288 is at most 15% over the lanes' rate, 5.75 cycles a line at two
  lanes and 11.50 at one. Two lines in flight would give about 215 / 32 = 6.7 cycles a line.

``ime_release_pad_tb`` times a read whose line shares a metadata line with a younger read, so both
hit in both caches. The timed read returns after 80 cycles, with its keystream and pad long in
place, and the younger read after 300, so its data never parks near the timed release. The younger
read is sent one cycle later in each of 65 trials, from 60 cycles before the timed read's data is
due to 4 after, and so its pad write reaches the mask port in every cycle around the release. The
specification (Port load) has the release take the mask port ahead of a pending pad write, so the
timed read must keep the six cycles of the release table (specification, Read release), from its
last beat on ``sched_rdata`` to its first beat on ``fe_rsp_data``, in every trial.

The cold stream takes about 6,700 core cycles and the release sweep about 41,000. Both build in
about 85 s and run in under 2 s.

Results
-------

Run cold-stream1 ran ``make directed DIRECTED_BENCHES=...`` with the testbenches of commit
14de1de, on the clean RTL at both sizes and with each fault applied by ``patch -p1`` to its own
scratch copy at ``DIRECTED_LANES=2``. Seeds 1 to 5 give the same figures (clean and faulty at two
lanes, clean cold stream at one lane for seeds 1 to 3), since the scheduler's delays are fixed.

=============================  =====  ==========================================================
RTL                            Lanes  ``ime_cold_stream_tb``
=============================  =====  ==========================================================
clean                          2      pass: 5.51 cycles a line, 3 fills in flight in each cache,
                                      least lead 31 cycles
``tl7_two_fill_slots``         2      fail: 7.30 cycles a line, 2 fills in flight, 36 failed
                                      checks
clean                          1      fail: 10.10 cycles a line, 3 fills in flight, 1 failed
                                      lead check (see below)
=============================  =====  ==========================================================

=============================  =====  ==========================================================
RTL                            Lanes  ``ime_release_pad_tb``
=============================  =====  ==========================================================
clean                          2      pass: release 6 cycles in all 65 trials
``lr3_release_behind_pad``     2      fail: 7 cycles in one trial, younger read taken in at
                                      cycle -36
clean                          1      pass: release 6 cycles in all 65 trials
=============================  =====  ==========================================================

The first failing lines::

  tl7_two_fill_slots:      BENCH FAIL: cycle 4335: cold stream lead: stream entered metadata line 2
                           of the counter cache before line 4 was fetched
  lr3_release_behind_pad:  BENCH FAIL: cycle 16954: read release: 7 cycles from last beat east to
                           first beat west, limit 6 (younger read taken in at cycle -36)

With two fill slots every lead check from line 2 on fails in both caches. The model prints only the
first 30 failures, so the rate and in-flight failures are counted but not printed, and the summary
line gives their figures.

Configuration
-------------

In the two-lane configuration ``tl7_two_fill_slots`` is now judged by
``make directed DIRECTED_LANES=2 DIRECTED_BENCHES=cold_stream``, which must print
``cold stream lead: stream entered metadata line``, and ``lr3_release_behind_pad`` by
``make directed DIRECTED_LANES=2 DIRECTED_BENCHES=release_pad``, which must print
``cycles from last beat east to first beat west``. Their two pending rows are removed. Both
testbenches are in the default lists of ``make directed``, at both sizes, and neither is an extra
bench of sign-off, to keep the mutant runs short.

Open
----

- At one lane the cold stream fails one lead check at every seed: the stream entered metadata
  line 3 before line 5 of the MAC cache was fetched. A probe of the MAC cache's prefetch signals
  (not committed) shows the cause. The reads of line 2 miss while its fill is on its way, and their
  next-line prefetch waits for a fill slot. The first hit on line 2 comes as its fill completes,
  while that prefetch still waits, and the prefetcher takes a hit only when it is idle. The hit's
  three-line prefetch is lost, and line 5 leaves with the first hit on line 3, 42 cycles after the
  stream entered line 3. The stream's rate (10.10 against 11.50) and the data are fine. The same
  loss could occur at two lanes, where it was not seen. It is listed as pending, and the RTL is
  unchanged.
- The clean two-lane stream runs at 5.51 cycles a line, 0.24 inside its limit, where the
  specification's argument gives 5.0 with three lines ahead. Where the other 0.5 goes was not
  traced.
- ``lr3_release_behind_pad`` shows in one trial only, where the pad write meets the release's
  first cycle. A change of the lookup or lane timing moves that offset, which the sweep covers from
  24 cycles earlier to 40 later.
- Sign-off's faults check was not run. The two entries rest on the commands run by hand above.
- With these entries no fault names the workload run at seed 3 any more.

=========================
iowaite-ime design review
=========================

The plan was reviewed once before design work. Each finding came with a concrete case worked
through the plan, and the plan was fixed before the RTL was started. A second review of the plan
found five more cases (R2-1 to R2-5), which the interface specification settles. The two protocol
models then found nine more (M-1 to M-9), described in the specification, section Protocol
models. The pipeline model, brought to the RTL's own rules, then found M-10 in the RTL.

A row is closed only when the test or run that covers it exists and passes. The bench runs
workload, load30, idle, release, hazard, miss, tamper, keys, reset and short all pass in
sign-off's bench check on the RTL of commit 0449ef1 (LANES = 1, run signoff3). A named sequence is
marked in the bench with a comment of its name. ``make model`` passes both models, and each rule,
when removed, trips a check (run model2). Each serious functional row also has a fault in
sign-off, a small patch under ``tests/faults`` that puts the failing case back into the RTL, and in
run signoff3 the bench run named for each of the 20 faults failed.

.. list-table::
   :header-rows: 1
   :widths: 6 27 7 22 30 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - A write to line A is followed by a read of A. The read waited only until the write
       command was accepted east (about cycle 29), but the new tag reached the MAC cache about
       cycle 35. The read took the old tag and the new data came back poisoned. A partial
       write's merge read in the same window wrote A with an inverted tag for good.
     - serious
     - A write line stays matchable until its command is accepted and its counter and tag are
       in the caches. Reads and merge reads wait for the newest matching line.
     - ``+test=hazard`` (passes). ``make model``: both models, the rule removed trips a check.
       Fault dr1_free_at_command (the line freed at command acceptance) fails ``+test=hazard``.
     - closed
   * - DR-2
     - The tag update wrote back the whole entry read at lookup. In a write stream A to A+7 at
       five-cycle spacing, six of eight tags were lost. Two reads to the same set could also
       evict the MAC line of A before its update.
     - serious
     - Updates are read-modify-writes made when the value is ready, in order for each entry. A
       way with a pending update is pinned.
     - ``make model`` passes. The bench's sequential write stream over two metadata lines is in
       ``+test=miss``, which passes. Fault dr2_stale_tag_entry fails ``+test=miss``.
     - closed
   * - DR-3
     - A blocking miss stalls all requests for 46 to 100 cycles. A sequential stream misses
       once in 16 lines, giving (16 x 5 + 46) / 16 = 7.9 cycles a line.
     - serious
     - Non-blocking lookup with an 8-entry job table, two fills per cache and next-line
       prefetch.
     - ``+test=workload`` measures 9.99 cycles a line at the one lane built, against the
       specification's 10.0 (run signoff3), and the lane loses no slot in the window (run
       line-rate1). An earlier two-lane build measured 5.2 to 5.5 against 5.0, which is not the
       size built. Fault dr3_no_prefetch fails ``+test=workload``, whose sequence dr3_cold_stream
       holds a cold sequential read stream to within 15% of the lane rate.
     - closed
   * - DR-4
     - A read returning out of order took eight accesses on the single reorder-buffer port. A
       reordered read-only stream ran at 8 cycles a line, and a delayed keystream write could
       be lost and release wrong plaintext without poison.
     - serious
     - Each read owns a write-buffer line that holds its early ciphertext, ID and expected
       hash. No SRAM group then exceeds four accesses a line. A hold in each half of the
       reorder buffer takes keystream write collisions.
     - ``+test=short`` and ``+test=workload`` pass their checks, and the rate is met as in DR-3.
       Fault dr4_keystream_dropped (no hold in the low half) fails ``+test=workload``.
     - closed
   * - DR-5
     - A read queued behind four lines got its keystream about 45 cycles after lookup, while a
       page hit can return in 27. The data was checked against an expected hash not yet written.
     - serious
     - The read command waits until its last block has entered a lane, the scheduler promises
       a shortest return, and a line that still arrives first is checked late.
     - ``+test=short`` (passes). Fault dr5_check_before_hash fails ``+test=short``.
     - closed
   * - DR-6
     - Full line X was draining while the scheduler held off its command. A second write to X
       merged into it, X was freed at command acceptance, and the new bytes were lost.
     - serious
     - A line closes to merges when its drain starts. Lines of one address drain in order.
     - ``+test=hazard`` (passes). Fault dr6_merge_while_draining fails ``+test=hazard``.
     - closed
   * - DR-7
     - Key 3 wrote half of line A and key 7 the other half. The writes merged, and each key could
       read the other's bytes in the clear.
     - serious
     - A merge needs the address and the key ID to match.
     - ``+test=hazard`` (passes). Fault dr7_merge_any_key fails ``+test=hazard``.
     - closed
   * - DR-8
     - Counters wrapped after 2^32 writes to one line (15 s at full rate), and a core reset
       dropped dirty counter lines while the keys stayed valid. Both repeat a keystream and pad.
     - serious
     - Counters saturate, with a warning at 2^31. Core reset clears the key-valid bits.
     - ``+test=reset`` passes (keys invalid after core reset). Saturation and the warning are
       in ``+test=miss``, which passes. Faults dr8_counter_wrap and dr8_keys_kept fail ``+test=miss``
       and ``+test=reset``.
     - closed
   * - DR-9
     - Port delays counted from the clock pin, with about 350 ps of insertion at the west
       registers, left a west output 53 to 83 ps short before any wire.
     - serious
     - Port delays count from the mean clock arrival, and port registers stay within 30 ps of
       it.
     - Sign-off run signoff1: port registers 26.8 ps from the mean arrival, and setup and hold
       met at every corner in both modes.
     - closed
   * - DR-10
     - One 545 ps stage budget left out the skew and the SRAM setup. A 15-level XOR stage between
       regions failed by 40 to 150 ps, and a stage after an SRAM had 315 ps, not 390.
     - serious
     - Budgets by stage type, and the hit way is registered before the data macro is read.
     - The placement run at two lanes closes to -26.2 ps, inside the 5% bar of -35 ps. Sign-off
       run signoff1 at one lane: setup +34.9 ps at SS, hold +4.9 ps at FF.
     - closed
   * - DR-11
     - On the platform's clock wire model (0.73 ps/um) the tree to the southwest sinks took
       415 ps against the 380 ps limit.
     - serious
     - Trunk and branches on M6 and M7 with a non-default rule, budgeted by distance.
     - Sign-off run signoff1: mean insertion 305 ps at SS and 42.6 ps of skew at the registers,
       against 380 ps and 60 ps.
     - closed
   * - DR-12
     - One to three hold buffers on each of about 2,400 SRAM inputs were missing from the size
       estimate.
     - minor
     - 4,000 cells added, about 88,000 in all. At RTL freeze the planned size became that of
       the frozen netlist and its layout.
     - Run size1 on the layout of signoff1: 5,323 hold buffers and 1,283 port buffers against
       the 4,000 added. The frozen netlist holds 93,036 cells and the layout 110,054 placed
       cells, counted by unit and by kind in the specification, section Size as built.
     - closed
   * - DR-13
     - A write buffer indexed by address bits [4:0] put a 2 KB or 4 KB stride into one set, at
       about 8 cycles a line.
     - minor
     - Fully associative with a free list.
     - The 4 KB stride is in ``+test=miss``, which passes.
     - closed
   * - DR-14
     - An in-order line was parked because an older line was still being released.
     - minor
     - Every line now parks in its own write-buffer line, and the head releases from there as
       soon as its check is known, one cycle before the result.
     - ``+test=release`` measures 6 cycles against 8.
     - closed
   * - DR-15
     - The write buffer's address and key flops (5,376) exceeded its 5,100-flop budget, and the
       total neared the 21,700-flop scan cap.
     - minor
     - Write buffer budgeted at 6,500 flops, the ID and expected hash of each read moved
       into the mask SRAM, total 19,800.
     - Trial synthesis gives 15,162 registers at one lane and 18,339 at two lanes, against
       21,700.
     - closed
   * - DR-16
     - The parts of the insertion budget added up to 350 ps, not 380.
     - minor
     - Restated by distance, as DR-11.
     - As DR-11.
     - closed
   * - R2-1
     - All reorder-buffer slots are held by reads of A waiting for a partial line of A, whose
       merge read needs a slot. Nothing moves.
     - serious
     - Slot 63 is reserved for merge reads.
     - ``make model``: the rule removed trips the deadlock check. ``+test=hazard``, sequence
       r2_1_slots, holds more reads of A behind a partial line of A than there are front-end
       slots, and passes. Fault r2_1_merge_needs_read_slot fails ``+test=hazard`` in sequence
       r2_1_merge_slot, because the job table keeps r2_1_slots from filling every slot with
       waiting reads.
     - closed
   * - R2-2
     - Two lines of A drain back to back and both read counter C before the first update lands,
       so both are written with C + 1 and the keystream repeats.
     - serious
     - The counter is incremented at lookup, and each write command carries the next counter.
     - ``+test=hazard`` (passes). ``make model``: the rule removed trips a check. Fault
       r2_2_counter_read_only fails ``+test=hazard``.
     - closed
   * - R2-3
     - Dirty metadata cannot be written back before a planned reset. Lines written since their
       metadata was fetched read back poisoned, and the same keys would reuse counters.
     - serious
     - CTRL.FLUSH writes back dirty lines. Memory written before an unflushed core reset is
       specified as lost.
     - Every passing run ends with a flush and a check of the whole memory image.
       ``+test=reset``, sequence r2_3_flush_reset: flush, core reset, the same keys again, old
       data read back unpoisoned, and each new write command checked against every counter
       already used. It passes, and fails without the flush. Fault r2_3_flush_skips_dirty fails
       ``+test=reset``.
     - closed
   * - R2-4
     - A read of A waits for an open partial line of A. A later write to A merges into that line
       before it drains, and the read returns bytes written after it.
     - serious
     - A read closes the matching line to merges.
     - ``+test=hazard`` (passes). ``make model``: the rule removed trips a check. Fault
       r2_4_merge_after_read (the close removed) fails ``+test=hazard``: the merged line then
       waits for the read that waits for it, and the run stops making progress.
     - closed
   * - R2-5
     - A write to a saturated line is dropped, but memory keeps the old data with a valid tag,
       so later reads return stale data with no sign of the lost write.
     - serious
     - The refused write leaves the counter at all ones, and a read that finds it is poisoned.
     - Saturation, the refused write, the mark and the poisoned read are in ``+test=miss``,
       which passes. Fault r2_5_no_lost_write_mark fails ``+test=miss``.
     - closed
   * - M-1
     - Write A = X, read A, write A = Y. The read waits for the first line. The second line drains
       at the same moment, takes the next counter and sends its command before the read looks
       up, so the read returns Y.
     - serious
     - A line of A starts its drain only after every older read of A has sent its command.
     - ``make model`` (rule removed trips a check). ``+test=hazard`` holds the command port
       across a read between two writes and passes. The RTL instead starts the drain of a line
       only after every read of its address that was in the job table when the write was taken in
       has left the table, and stalls the last block of a job while a read command waits, so the
       read's command is queued first. With the drain hold removed, ``+test=hazard``,
       ``+test=miss`` and ``+test=reset`` fail (run line-rate1), and fault m1_drain_not_held plants
       that removal for sign-off. Its sequence m1_every_line puts the held write on each of the 32
       write lines in turn, and fails when the hold of any one line is lost (run war1). The pipeline
       model checks the drain hold cycle by cycle, including a read of A waiting in the table, a
       write of A and a second read of A. With the hold removed, a waiting read takes the younger
       write's counter (run model2). The issuer's stall is outside the model.
     - closed
   * - M-2
     - Partial A (k0), then partial A (k1). If both drain at once, the younger takes the merge
       slot and waits for the older, which waits for the slot. With a full younger line, its
       command can reach the scheduler first.
     - serious
     - A line starts its drain only after every older line of its address has finished.
     - ``make model`` (rule removed trips a check). The RTL applies the rule to partial lines.
       A full line waits only until older lines of its address have their counters and relies
       on in-order write commands. ``+test=hazard``, sequence m2_two_keys (partial A (k0),
       partial A (k1), full A = Z (k1), read A (k1) returns Z), passes.
     - closed
   * - M-3
     - Partial A (k1) opens line L0, partial A (k0) opens L1, full A = Z (k1) merges into L0.
       L0 drains before L1, so a later read A (k1) is poisoned although Z was the last write.
     - serious
     - A new line closes every older open line of its address. The RTL closes them to merges
       when it allocates the new line, so the full write takes a line of its own.
     - ``make model`` (rule removed trips a check). ``+test=hazard``, sequence m3_close_older,
       sends the case while both older lines of A are still open. It failed on the RTL before the
       fix (the read came back poisoned) and passes now.
     - closed
   * - M-4
     - Partial A, read A, partial B with every write-buffer line taken. The merge read for A has
       no place for data that arrives before its keystream, and the rest waits behind it.
     - serious
     - The merge read has its own write-buffer line (127), so 127 lines serve requests.
     - ``make model`` (rule removed trips a check). ``+test=short``, sequence m4_full_buffer,
       fills the write buffer with partial lines before partial A, read A and partial B, and
       passes.
     - closed
   * - M-5
     - One credit and two reads of B. The younger is looked up first and its data takes the
       credit and parks. With the credit held to release, the older read never gets its data.
     - serious
     - A credit comes back when a line is taken in, and a parked line counts as taken in.
     - ``make model`` (rule removed trips a check). ``+test=hazard``, sequence m5_credits (five
       reads, four credits, the four younger lines returned first), passes.
     - closed
   * - M-6
     - Partial A (k0, byte 0) and partial A (k0, byte 1) to a never-written line. Merged, they
       read back as data. Drained apart, the first merge read fails and the line is poisoned.
     - minor
     - The interface specification (section Ordering outcomes, Merging) now says when two
       writes merge. The second merges when it directly follows the first with the same
       address and key and is accepted no later than the first write's last beat. It never
       merges once the first write's command has been accepted east. Writes whose strobes
       together cover the line (bytes 0 to 31, then 32 to 63) then read back as data with no
       failed merge read, or, drained apart, as poison with ERR_MERGE raised by two. Bytes 0
       and 1 alone leave the line poisoned either way, with ERR_MERGE raised by one merged and
       by two apart, so the case as first stated needs its strobes to cover the line.
     - ``+test=hazard``, sequence m6_merge_window: both cases each way on never-written lines,
       with the line writes east and ERR_MERGE counted, and the window at 0 to 3 cycles, on
       every write line and after a read or another key between the writes. It passes, and it
       catches mutant 92, which kept a new line from merging (run mutants3). Outside the rule
       the outcome stays free, and the random traffic still avoids such partial writes.
     - closed
   * - M-7
     - Write lookups of A+1 and then A in consecutive cycles. The second reads the counter entry
       before the first has written its increment back, so the next write of A+1 reuses a
       counter.
     - serious
     - The RTL holds every probe of the set for two cycles after a drain's probe, so the next
       data read of the entry follows the increment's write.
     - ``make model``, run pipeline_cold, checks the hold as built (cold writes of A+1 and A
       woken by one fill probe back to back), and pipeline_no_set_hold, without the hold, loses
       an increment. ``+test=miss``, sequences m7_counter_forward and m7_wake_together, passes.
       Fault m7_no_same_set_hold (the hold removed) fails ``+test=miss``.
     - closed
   * - M-8
     - Writes A and A+1 miss and fill the two-entry miss table, then read B misses and cannot
       park. Stage 1 stalls and the replays of A cannot enter.
     - serious
     - In the RTL every job holds its table entry from insertion, so a miss needs no free entry,
       and reads leave the last two entries to merge reads and drains.
     - ``make model``, runs pipeline_table_reserve and pipeline_pinned_set, pass with the RTL's
       table rules (three or two entries, one left to the write buffer), and
       pipeline_reads_take_all, where reads may take every entry, deadlocks. ``+test=miss``,
       sequence m8_parked_lookups, passes. Fault m8_miss_keeps_credit fails ``+test=miss``.
     - closed
   * - M-9
     - The merge read of A+1 waits for a tag fill, and a read of A parks behind it. When the
       fill returns, the two park behind each other in turn and never finish.
     - serious
     - The RTL keeps no order in its job table. A missed job probes again after a fill of its
       cache, and a filled way is protected from eviction for 32 cycles.
     - ``make model`` checks progress as built in pipeline_progress (two writes, free timing)
       and in pipeline_fixed_timing and pipeline_fixed_slow_fills (a merge read and reads on
       three metadata lines of one set, one pinned, fixed fill latencies of 4 and 40 cycles), and
       all pass. ``+test=miss``, sequences m9_same_set_fills and m9_pinned_set, passes. Fault
       m9_no_fill_protection is caught at both sizes by the fill-protection testbench, where the
       jobs of a pinned set that lose their filled line wait for a second fetch. Fault
       m9_replay_waits_for_fill stops ``+test=hazard`` at one lane and ``+test=short`` at two,
       by the progress checks alone and only at some seeds (run faults4). Open: without the protection the model still passes,
       so it does not reproduce the two fills of one tag set taking turns that the bench shows,
       and progress is checked only at the model's sizes and timings.
     - open
   * - M-10
     - Line X is dirty and least recently used in its set. A fill for Z takes its way, and the
       write-back of X waits for the line buffer, which holds another line's write data. A read
       of X misses, the other fill slot fetches X and its command goes east first. The
       scheduler returns the old X, a counter is reused and the read is poisoned.
     - serious
     - A fill command waits while a write-back of its cache is not yet granted (RTL change in
       the metadata cache).
     - ``make model``, run pipeline_write_back_order, passes with the fix, and
       pipeline_fill_passes_write_back, without it, takes a stale counter or tag. ``+test=miss``,
       sequence m10_fill_behind_write_back, fails on the frozen RTL (three reads of X
       poisoned) and passes with the fix. Fault m10_fill_passes_write_back removes the fix.
     - closed

The same review checked and found sound the pin counts, the 17 macros and their area, the core
size, the bandwidth figure, the lane loop, the hash powers, the release sequence, the MAC unit
load, the key store, the scheduler ID space, the scan capacity and the synchronous resets.

Two-lane grade
==============

The plan of the two-lane grade, in which the lane is hardened once and placed twice, was reviewed
in the same way after release 1.0. The reading checked the level sizes (about 72,000 cells at the
top and 22,000 a lane, each within what sign-off takes in one level), the flop total, the lane
chains within the 32-chain limit, and 18.05 GB/s as 80.6% of the subchannel's peak, and found
these five cases.

.. list-table::
   :header-rows: 1
   :widths: 6 27 7 22 30 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - TL-1
     - The lane boundary cut a full stage: the top's entry register, up to 100 ps of wire, then
       the lane's ring select and half a round. Launch and capture sit on two trees, so the
       stage had about 480 ps less the wire for logic sized for 530 ps, up to 150 ps short.
     - serious
     - Each lane holds its own entry register. The key addition and the basis change stay in
       the keystream, so a boundary input path is about four XOR levels and wire, and every
       output leaves a lane register. The latency stays 22 cycles.
     - The bench passes at both sizes on this RTL, and the lane alone meets timing with the
       budgets of the specification (run lane-signoff4). The project's flat timing check over
       both levels (run checks2-frozen) lists 295 input and 147 output ends a lane: the outputs
       keep +155 ps of setup at SS, and the worst inputs are the scan inputs of the lanes' chains
       (-35.4 and -53.3 ps in the functional mode, where they carry nothing). Open while flat
       timing fails.
     - open
   * - TL-2
     - At two lanes the standard cells draw about twice the power of one lane (48.8 mW, so about
       90 mW), and release 1.0's grid, at 1.98% with one lane, would miss both shares of the 3%
       budget (2.0% at the top, 1.0% in a lane).
     - serious
     - Both grids are sized from an IR run at two-lane activity on the first placement, before
       routing.
     - The lane's grid was sized by an IR run at full two-lane load on the placed lane (0.83%)
       and sign-off's ir check gives 0.29% against 1.0% (run lane-signoff4). The top's own IR run
       at two-lane activity gives 1.27% (run top2-route), and sign-off's ir check of the top
       gives 1.93% on VDD and 1.74% on VSS against 2.0% (run top2-signoff2).
     - closed
   * - TL-3
     - A design file sets defines, not parameters, and the bench sets no override, so the
       two-lane design file built the top at one lane (ID 32'h494D_4501). The lane was also
       instantiated with a ``TAG_W`` override, which a hardened level may not have.
     - serious
     - ``LANES`` takes its default from the define ``IME_LANES`` (1 without it), which the
       two-lane design file sets. The lane is instantiated with no override.
     - The bench at two lanes reads the lane count from the ID register and runs at 5.17 cycles
       a line (run line-rate3), where one lane gives 9.99. Sign-off's design check of
       ``iowaite_ime_2lane`` passes (14 of 14), with the lane instantiated without override.
     - closed
   * - TL-4
     - At two lanes a line's keystream writes land in consecutive cycles. Three read lines
       returning back to back hold the reorder buffer's port for six cycles, in which three
       keystream writes fall due, and the two-entry keystream write buffer overflows.
     - serious
     - Read returns park in the write buffer and never take the reorder buffer's port, so the
       read credits do not add to the keystream holds. A half of the port gets at most one block
       in two cycles, and a release starts only with both holds empty, so one hold a half is
       enough at two lanes (specification, section Port load). Assertions on the half rate and
       on hold overflow stop the bench. AES never stalls.
     - Fault tl4_release_over_hold (a release starts over a full hold) trips the overflow
       assertion in ``+test=short`` at both sizes (run faults2). The workload run at two lanes
       gives 5.14 cycles a line against five (run line-rate2), so the rate stays open.
     - open
   * - TL-5
     - The plan set the core, not the die, 1.6 times taller than wide: a core of 177.7 x 284.3 um
       with the 2.16 um margin gave a die of 1.586.
     - minor
     - The die is 1.6 times taller than wide, with the core at 63%.
     - The project's utilization check over both levels: 63.73% and a die 1.5995 times taller
       than wide (run checks2-frozen); the top's floorplan check passes.
     - closed
   * - TL-6
     - Found at the first placements of the two-lane top, not by the reading. The lane pair
       covers 117.5 um x 114.5 um of a logic band 130 um tall, and with the lanes on M1 to M6 and
       M7 over them kept for the grid, no signal could cross them. Every path between the west
       and east halves detoured by 100 um or more, and setup at SS read -99 to -503 ps at
       placement (runs top2-place1 to top2-place4).
     - serious
     - The lane routes its signals and tree on M2 to M5, with every pin on M4, and keeps M6 for
       its supply straps. Its abstract blocks M1 to M5 only, so the top routes across both lanes
       on M6 (west to east, between the lanes' straps) and M7 (north to south, between its own
       straps).
     - The lane alone on M2 to M5: setup +32.3 ps at SS, hold +9.9 ps at FF, no router
       violation (run lane5), and its whole sign-off passes (run lane-signoff4). At the top,
       setup at placement went from -502.9 ps to -7.7 ps on the same RTL, and 2,001 nets cross
       the lanes on M6 and M7 with no router violation (run top2-route).
     - closed
   * - TL-7
     - Found by the two-lane workload run, not by the reading. At two lanes a sequential stream
       uses one metadata line every 80 cycles. Two prefetched lines last 160 cycles, but the
       scheduler may return a fill in 200 cycles and the fill itself takes about 15 more, so the
       cold stream stopped for about 50 cycles at each slow return: 6.51 cycles a line against
       the bench's bar of 5.75 (run line-rate2).
     - serious
     - Each metadata cache has three fill slots (fill IDs 64 to 66 and 68 to 70, parked in the
       write-buffer lines of the same numbers), a stream is prefetched three lines deep (240
       cycles), and a stream is recognised at its second request. A release takes the mask port
       ahead of a pending pad write.
     - The workload run at two lanes passes at seeds 1 to 5 (cold stream 5.32 to 5.66, run
       line-rate3). Faults tl7_prefetch_two_deep, tl7_third_fill_id_dropped,
       lr3_release_behind_pad (``+test=workload``) and lr3_pad_write_with_release
       (``+test=hazard``). The slot count alone (tl7_two_fill_slots) and the next-line-only
       prefetch (tl7_stream_next_line_only) pass at seed 1 and fail the workload run at seed 3
       (6.07 and 5.91), which is a bench run of its own (run faults4). With the late direct
       fills the workload run no longer catches tl7_two_fill_slots, tl7_stream_next_line_only or
       lr3_release_behind_pad (run faults6), and the configuration names directed testbenches
       for them: ``ime_cold_stream_tb`` (three lines in flight and a cold stream of at most 5.75
       cycles a line with every fill returning after 200 cycles), ``ime_held_fill_tb``'s
       prefetch lead and ``ime_release_pad_tb`` (a release of at most six cycles behind a pad
       write), which fail with those faults (runs faults6a and cold-stream1). The pipeline
       model's three fill slots are row TL-10.
     - open
   * - TL-8
     - Found by the top's sign-off, not by the reading. A finished lookup took its kind and slot
       from the table through the stage-5 index, a drain's result then freed its write line
       through the write buffer's context table, and the table entries waiting for that line
       selected it to wake up. That is about 408 ps of logic behind a flop whose clock comes
       through the stage gate 54 ps late. Setup at func SS read -32.3 ps at ``e_state[2]`` and
       -23 ps at ``e_state[4]`` and ``e_state[7]`` (run top2-signoff3).
     - serious
     - The job's kind and slot are registered at stage 4 on the ungated clock, and the result
       starts from them. They cannot change between launch and result, so the ports see the
       same cycles, and an assertion compares them with the table.
     - Synthesized netlist at SS with ideal clocks: the path from the stage-5 index went from
       21 cells and +49.8 ps to 10 cells and +311.5 ps, and the new worst path through the
       drain result has +56.2 ps (run lookup1). Bench at both sizes passes with 5.17 and 9.99
       cycles a line, and the netlist is proved equal to the RTL. Open until a layout of this
       RTL is timed.
     - open
   * - TL-9
     - Found by reasoning on an open item of run line-rate3, then by a directed testbench. A
       probe books the tag port one cycle and the data port three to five cycles ahead, and a
       victim tag read, write-back read or fill copy only takes cycles that no probe booked. A
       job that misses while no fill of its cache is active probes again six cycles later, so
       six of them can probe in every cycle. During a flush no miss starts a fill: with 48
       dirty lines flushing and 24 requests missing, the flush's write-back read and victim tag
       read never started and nothing moved for 20,000 cycles, at both sizes.
     - serious
     - Each cache holds new probes once a victim tag read, write-back read or fill copy has
       waited seven cycles for a booked port, until it starts. Waits for the line buffer or the
       scheduler do not count.
     - Directed testbench ``ime_flush_traffic_tb`` (``make directed``, both sizes) passes. Since
       misses may start fills during a flush (row P-3), fault tl9_probe_port_no_patience no longer
       fails it, nor ``ime_flush_amid_tb``, at either size (run port-faults). Directed testbench
       ``ime_port_patience_tb`` reads around a stream of refused writes that keeps one set busy;
       with the fault planted a fill waits in its victim choice for the whole stream and a read
       goes unanswered for 1,000 cycles, at both sizes (seeds 1 to 40; clean at most 471
       cycles). No traffic that the block sustains was found to starve a tag read, write-back
       read or fill copy of its port, so that part of the patience has no test. The refused-pin
       case of run line-rate3 has no test of its own (run lookup1).
     - closed
   * - TL-10
     - Found by running the pipeline model with the RTL's three fill slots, which it had kept at
       two. None of its runs missed on three metadata lines at once, so no third fill ever started
       and every run gave its old state count. Three fills at once, the third waiting for a victim
       while both ways fill, were not checked at all.
     - minor
     - Script 6 of the model (write B, read A, read C, cold) starts three fills of a cache at
       once. Free timing does not finish within five minutes at that size, so it runs at fixed
       timing with the progress check, with fills of 4 and of 40 cycles.
     - Runs pipeline_three_fills_fixed and pipeline_three_fills_slow pass (run model3). No
       counterexample, so no new test. Free timing still checks at most two fills at once.
     - open
   * - TL-12
     - Found in the top's constraints after the reading. The lane's timing views already carry its
       5% OCV, and the top's constraints derated every cell, the lane models included. Each lane
       output's clock-to-output arc was taken at 1.05 x 1.05 late and 0.95 x 0.95 early, so at SS
       the top saw the lane outputs 16 to 19 ps worse for setup and 11 to 14 ps worse for hold
       than flat timing over both levels gives.
     - minor
     - The top's constraints take the lane models at 1.0 (commit 2b2cf58), so the OCV is counted
       once, in the views. Flat over both levels the lane's own cells take the top's 5%.
     - The project's boundary timing check over both levels (``make check2-boundary``, run
       ocv-once) times every data pin of both lanes with the views and flat, at SS and FF. The
       views now read between 2.1 ps pessimistic and 1.3 ps optimistic against flat, where they
       had been up to 19.2 ps pessimistic. The check fails where a view is more than 5 ps more
       optimistic than flat. Sign-off's constraint check takes the lane models' 1.0 once the
       configuration gives its reason under ``[timing]`` (run top2-signoff5).
     - closed
   * - U-1
     - Found by the unit benches, not by the reading. The smoke bench loads two keys and reads
       KEY_VALID_LO, then reads line 0x100 with key 1 after a full and a partial write. Its
       register task raises ``reg_req`` at the ``reg_clk`` edge itself, which the simulator runs
       as a blocking assignment, so the held transfer never loads and every access goes to the
       ID register. KEY_VALID_LO reads 32'h494D_4501 and both reads come back poisoned.
     - minor
     - None in the design, which takes a request driven after the edge as the interface
       specification (sections Conventions and Register port) has it. The smoke bench is locked
       and keeps its three errors, listed as pending.
     - ``make unit`` (run unit3): the smoke bench fails with three errors, and a scratch copy
       with its register drive 1 ns after the edge passes. ``+test=keys`` passes, and the
       register-port unit bench passed in run unit2.
     - open
   * - TL-13
     - Found by the two-lane workload run, not by the reading. In the mixed window the write
       buffer's data port was 85% busy at 5.17 cycles a line. A line's own four accesses took
       77%, and metadata fills took 7.6% more, since each fill line was parked in the write
       buffer and copied into its cache. The beat writer, last in line for the port, filled its
       four-entry queue in stretches of writes, and the in-order intake then stopped the reads
       behind them, so the lanes lost 200 slots (run line-rate3).
     - serious
     - A fill line goes straight from the scheduler interface's boundary register into its
       cache when the cache's data and tag ports are free in its two cycles, and parks and is
       copied only otherwise. The beat writer queues eight accepted requests.
     - Fault lr4_fill_direct_over_reservations (the direct fill ignores the cache's
       reservations) fails ``+test=miss`` and every other run with poisoned reads and wrong
       counters, and lr4_beat_queue_scan_four fails ``+test=hazard`` by the no-progress watchdog
       (run faults4). The workload run gives 5.02 cycles a line at seed 1 and 4.99 to 5.12 over
       seeds 1 to 5 (run line-rate4), so the rate stays open.
     - open
   * - TL-14
     - Found by the top's sign-off, not by the reading. A clock gate drove up to 568 registers
       spread over up to 160 um, through a subtree of three levels, so the gate's own clock
       arrived 90 to 150 ps ahead of its registers and its enable lost that time. Setup at func
       SS missed by 60.9 ps at ``u_write_buffer.u_d_cg`` and 26.1 ps at ``u_request.u_wd0_cg``
       (run top2-signoff3), and the deep gated branches were the latest sinks of the tree.
     - serious
     - Each wide group is split into gates of about 64 registers by entry, field or quarter,
       so that every gate stands among its registers, and the write buffer's drain start leaves
       every gate enable (commits 4acd365, 235cecd, 128f458 and 3b33a34). Registers load in
       exactly the cycles they did.
     - The synthesized netlist is proved equal to the RTL, the bench passes at both sizes with
       unchanged line rates, and the share of flops behind gates stays at 96.7%. Layout
       top2-route4 meets setup at SS in the flow (+11.5 ps) with no enable among its worst ends
       (``runs/top2-closure.rst``).
     - closed
   * - TL-15
     - Found by sign-off's crossing check on layout top2-route4, not by the reading. Scan chain 0
       ended on ``u_reg_port.u_handshake.u_core_sync.meta[0]``, the first stage of a
       synchronizer. The flow orders chains so that none ends there, and the floorplan check
       judges it, but both looked for the name as the netlist writes it (``meta[0]``), and the
       database escapes the index (``meta\[0\]``).
     - minor
     - The flow and the floorplan checks match both forms (commit ab71cef).
     - The floorplan check of the two-lane top fails on top2-route4's final DEF with ``0 (ends
       on u_reg_port.u_handshake.u_core_sync.meta\[0\]$_SDFF_PP0_)``, and passes on the layout
       built after the fix (run top2-route5).
     - closed
   * - TL-16
     - Found by the two-lane workload run with a probe of parked fills, not by the reading. After
       TL-13, 131 of the 260 metadata fills of the workload run at seed 1 still parked in the
       write buffer, because a probe read (102), an increment (19), a tag update (8) or another
       fill's copy (2) had booked the cache's ports in the fill's two cycles. The lanes lost 40
       slots and the run gave 5.02 cycles a line (run line-rate5).
     - serious
     - At two lanes a direct fill may load its second beat, or both beats, one cycle later from
       the scheduler interface's arrival register, which holds each beat a second cycle. The
       cache tries the three timings in order and parks the line only if none is free (commits
       41db969 and 462e5e0). One lane keeps the on-time fill (parameter ``LATE_FILLS``).
     - Workload run 4.95 cycles a line at seed 1, 4.99 to 5.03 over seeds 1 to 5, no lane slot
       lost at seed 1 (run line-rate5); one lane 9.99 (run rtl5b). Fault
       lr5_fill_late_from_boundary (a late beat loaded from the boundary register) fails the
       workload run at two lanes with poisoned reads and wrong tags (run faults5). The
       synthesized netlist of 41db969 is proved equal to its RTL (run top2-synth5).
     - closed

Closure changes
===============

The closure's RTL changes were read once more, in the same way, against the ordering rules of the
specification: the eight-entry beat queue (commit 3165b51), the direct metadata fills as merged
with the clock-gate split (commits 8cdbcd4 and 9ecc262), the probe hold for a waiting port
(commit 501ac1c) and the registered kind and slot of a lookup result (commits f50a679 and
c25fe48). The reading found one case that a testbench shows (run review-closure). The late direct
fills (commits 41db969 and 462e5e0) were read in the same way against the cache's reservations and
the scheduler interface's arrival registers, with a new directed testbench ``ime_late_fill_tb``
that reaches each of the three timings, back-to-back fills of both caches and an increment between
a fill's beats. That reading found no fault in the design (run review-late-fills), and rows TL-17
to TL-19 below.

.. list-table::
   :header-rows: 1
   :widths: 6 27 7 22 30 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - TL-11
     - A job probes while the line it needs is still on its way, so its cache reports a miss
       and the fill slot already fetching that line is taken as its fill. When that fill
       completes in the cycle of the cache's stage 2 or the lookup's stage 3, the job enters
       its wait state one cycle later and never sees the completion. It then waits for another fill of the cache,
       or for the cache to have none active, although its line is present. The rule that a job
       is probed again after the fill it missed on completes is broken. At seed 1 of
       ``ime_fill_wake_tb``, 18 of 8,589 fill waits at two lanes began after their fill had
       completed, and they lasted up to 96 cycles (11 waits and up to 101 cycles at one lane).
       Data is never wrong. The case predates the direct fills, which shortened it: the same
       testbench on commit 3165b51 gives 57 such waits and up to 190 cycles.
     - minor
     - None yet. A job whose probe missed on a line being fetched could go back to ready when a
       fill of the cache it missed completes in either of those two cycles, instead of
       entering the wait.
     - Directed testbench ``ime_fill_wake_tb`` (``make directed``, both sizes) fails at seed 1
       on every wait that began after its fill completed and lasted over 16 cycles (12 such
       waits at two lanes, 5 at one). The locked bench's miss run at two lanes shows 47 late
       waits, 16 of them over 40 cycles (run review-closure).
     - open
   * - TL-17
     - Found by the second reading of the late direct fills (run review-late-fills), not caused by
       them. Over 80 seeds of the two-lane workload run, the cold stream misses its bar of 5.75
       cycles a line at one seed: seed 17 gives 5.88 with the late fills and 5.17 without them,
       and seed 14 gives 5.77 without them. The stream stops for 158 cycles behind the fill of
       its third counter line, which the scheduler model returned after 187 cycles.
     - minor
     - The east write-data hold register and the write buffer's park skid (rows P-5 and P-6
       below) took the cold stream to 5.00 cycles a line at seed 17, and to at most 5.14 over
       seeds 1 to 80 (run port-faults).
     - Locked bench ``+test=workload +seed=17`` at two lanes.
     - closed
   * - TL-18
     - Found by the second reading. The specification described only the on-time direct fill
       and gave the parked share of the fills from before the later timings.
     - minor
     - The specification, sections Port load and Lookup and metadata, describes the three fill
       timings and ``LATE_FILLS``, with the parked share of run line-rate5.
     - Reading only.
     - closed
   * - TL-19
     - Found by the second reading. No planted fault covered the data and tag port checks of the
       two later fill timings: lr4_fill_direct_over_reservations weakens only the on-time check
       and lr5_fill_late_from_boundary only the late data source. An RTL copy without those
       checks fails the locked bench's miss, workload, hazard and short runs at seed 1 and the
       new testbench ``ime_late_fill_tb`` (run review-late-fills).
     - minor
     - Fault lr5_late_fill_over_reservations drops those checks, and the two-lane configuration
       names it with the miss run.
     - Sign-off's faults check of the release run.
     - closed
   * - TL-20
     - Found by the cold-stream testbench, not by the reading. At one lane the MAC cache's reads of
       a stream's third metadata line miss while its fill is on the way, and their next-line
       prefetch waits for a fill slot. The prefetcher takes a first hit on a prefetched line
       only while it is idle, so the first hit on that line, which comes during the wait, starts
       no prefetch of the three lines after it. The stream then enters a metadata line 42 cycles
       before the line two ahead of it was fetched. Latency only, and data stays correct. The
       same loss can happen at two lanes, where it was not seen.
     - minor
     - None yet. The prefetcher could remember a first hit that arrives while it waits and
       start its three lines when the slot frees.
     - Directed testbench ``ime_cold_stream_tb`` fails 1 of its 108 lead checks at one lane
       (run cold-stream1), listed as pending, and passes at two lanes (5.51 cycles a line).
     - open

The reading checked these cases and found them sound, each shown by a run where one was
possible (run review-closure). A fill taken straight in books the data port for both of its
writes, the tag port for the second and the read-modify-write register for both captures, ahead
of every other user in its cycle, so no probe, increment, tag update, write-back read or fill
copy meets it. A fill racing a flush is safe because the flush writes back only valid ways that
no fill holds, victim choice leaves out the way that the flush checks or writes back, and at a
dirty way that a fill evicts the flush waits until the fill's write-back is granted. The testbench ``ime_flush_fills_tb`` starts the flush behind 32 missing
reads, with three to six fills arriving during the walk, and every read and the memory image
stay correct at both sizes and under east back-pressure, while fault
lr4_fill_direct_over_reservations fails it. A fill taken straight in returns its credit at its
second beat, one credit a line as for a parked line, and the scheduler model's credit count
holds. The eight-entry queue's line-again scan covers every queued job after the head, and a
merge is queued in the same cycle as its claim, so a line never opens for draining with a write
still queued for it. Probes are held only while a victim tag read, write-back read or fill copy
waits for its own cache's ports. Probe bookings reach at most five cycles ahead, so the waiter
starts soon after the hold begins, and the testbench's runs saw holds of at most four cycles in
a row. A fill copy that waits for the write buffer, or a command that waits for the scheduler,
does not hold probes, so the hold cannot wait on the east side. A lookup entry stays busy from
its launch to its result, so its kind and slot cannot change between stages 4 and 5, and the
registered copies are loaded only for a job at stage 4.

Faults at the ports
===================

Seven faults were found at the block's ports by runs of legal traffic that the locked bench does not
make: a flush with a stalled scheduler, a flush written amid traffic, metadata lines that crowd one
set, a partial write refused at a saturated counter, two-lane streams of writes alone and of reads
with spread returns, and slow metadata returns amid other fills. Each has a directed testbench that
failed on the RTL before its fix (runs port-faults and hold-fills).

.. list-table::
   :header-rows: 1
   :widths: 6 27 7 22 30 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P-1
     - CTRL.FLUSH read 0 while one to three write-backs of the flush still waited in the scheduler
       interface's command queue. A core reset at that point lost them.
     - serious
     - Each write-back granted during a flush walk is marked up to the scheduler, and FLUSH stays
       set until no marked command or beat remains.
     - ``ime_flush_east_tb``, both sizes.
     - closed
   * - P-2
     - Cold requests whose counter and tag lines crowd one set of each cache evict each other's
       half-fetched lines, and a fill slot waits in its victim choice while retrying lookups keep
       the set busy. Eight writes on four metadata lines of one set are never answered, and eight
       on eight take up to twice as long as served one at a time.
     - serious
     - A job whose misses have started three fills takes the lookup hold, and no other job of
       its set launches until its probe goes. A drain takes it only as the oldest write context waiting for its lookup.
       A refused pin with a counter miss waits for the counter fill, and a victim choice that
       waits seven cycles for a busy set holds new probes (specification, Forward progress).
     - ``ime_set_conflict_tb``, both sizes.
     - closed
   * - P-3
     - A flush written amid traffic never ended. Its walk waited at a pinned or busy way while
       misses could not start fills.
     - serious
     - Misses start fills during a walk. Victim choice skips the way the walk checks or writes
       back, and the walk waits only for a fill's write-back of the way it checks.
     - ``ime_flush_amid_tb``, both sizes.
     - closed
   * - P-4
     - STATUS.idle stayed 0 after a partial write refused at a saturated counter, since the
       merge slot of the reorder buffer was never released.
     - minor
     - The drain releases the merge slot one cycle after the refusal.
     - ``ime_refused_idle_tb``, both sizes.
     - closed
   * - P-5
     - At two lanes a stream of full-line writes ran at 6.0 cycles a line, since a write line held
       the line buffer for six cycles behind the one-beat east write-data register.
     - minor
     - At two lanes a hold register behind the east write-data register frees the line buffer as
       its last beat leaves. One lane has no hold register and runs the same stream at 9.996 cycles
       a line (10.042 with it).
     - ``ime_write_rate_tb``, both sizes.
     - closed
   * - P-6
     - At two lanes reads with returns spread over 24 to 90 cycles ran at 5.27 cycles a line,
       since a release waited for two data-port cycles free of arrival parking.
     - minor
     - At two lanes a one-beat park skid lets a release keep the port when an arrival meets its
       second read. One lane, which runs the same reads at 10.0 cycles a line without it, has no
       skid.
     - ``ime_spread_return_tb``, both sizes.
     - closed
   * - P-7
     - The lookup hold was taken in ordinary traffic. A job counted every miss, also while the
       fill of its own line was still on its way or every fill slot was busy, and a younger
       drain counted its refused pins. Workload a of the line-rate testbench took 188 holds over
       seeds 1 to 16 at two lanes, and each held up the stream's fills in its set.
     - minor
     - A miss counts toward the hold only when it starts a fill. The workload takes no hold.
     - ``ime_hold_wait_tb``, both sizes (8 and 5 holds before the fix), and
       ``ime_set_conflict_tb``.
     - closed

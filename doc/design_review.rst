=========================
iowaite-ime design review
=========================

The plan was reviewed once before design work. Each finding came with a concrete case worked
through the plan, and the plan was fixed before the RTL was started. A second review of the plan
found five more cases (R2-1 to R2-5), which the interface specification settles. A row stays
open until the test or run that covers it exists and passes. None has run yet, and all rows are
open.

.. list-table::
   :header-rows: 1
   :widths: 6 32 7 29 19 7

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
     - ``+test=hazard``, lookup and drain model
     - open
   * - DR-2
     - The tag update wrote back the whole entry read at lookup. In a write stream A to A+7 at
       five-cycle spacing, six of eight tags were lost. Two reads to the same set could also
       evict the MAC line of A before its update.
     - serious
     - Updates are read-modify-writes made when the value is ready, in order for each entry. A
       way with a pending update is pinned.
     - ``+test=miss``, lookup and drain model
     - open
   * - DR-3
     - A blocking miss stalls all requests for 46 to 100 cycles. A sequential stream misses
       once in 16 lines, giving (16 x 5 + 46) / 16 = 7.9 cycles a line.
     - serious
     - Non-blocking lookup with an 8-entry miss table, two fills per cache and next-line
       prefetch. Same-line order is kept.
     - ``+test=workload`` (``line_cycles``)
     - open
   * - DR-4
     - A read returning out of order took eight accesses on the single reorder-buffer port. A
       reordered read-only stream ran at 8 cycles a line, and a delayed keystream write could
       be lost and release wrong plaintext without poison.
     - serious
     - Each read owns a write-buffer line that holds its early ciphertext, ID and expected
       hash. No SRAM group then exceeds four accesses a line. A two-entry buffer takes keystream
       write collisions.
     - ``+test=workload``, ``+test=short``
     - open
   * - DR-5
     - A read queued behind four lines got its keystream about 45 cycles after lookup, while a
       page hit can return in 27. The data was checked against an expected hash not yet written.
     - serious
     - The read command waits until its last block has entered a lane, the scheduler promises
       a shortest return, and a line that still arrives first parks.
     - ``+test=short``
     - open
   * - DR-6
     - Full line X was draining while the scheduler held off its command. A second write to X
       merged into it, X was freed at command acceptance, and the new bytes were lost.
     - serious
     - A line closes to merges when its drain starts. Lines of one address drain in order.
     - ``+test=hazard``
     - open
   * - DR-7
     - Key 3 wrote half of line A and key 7 the other half. The writes merged, and each key could
       read the other's bytes in the clear.
     - serious
     - A merge needs the address and the key ID to match.
     - ``+test=hazard``
     - open
   * - DR-8
     - Counters wrapped after 2^32 writes to one line (15 s at full rate), and a core reset
       dropped dirty counter lines while the keys stayed valid. Both repeat a keystream and pad.
     - serious
     - Counters saturate, with a warning at 2^31. Core reset clears the key-valid bits.
     - ``+test=tamper``, ``+test=reset``
     - open
   * - DR-9
     - Port delays counted from the clock pin, with about 350 ps of insertion at the west
       registers, left a west output 53 to 83 ps short before any wire.
     - serious
     - Port delays count from the mean clock arrival, and port registers stay within 30 ps of
       it.
     - sign-off timing, clock-tree run
     - open
   * - DR-10
     - One 545 ps stage budget left out the skew and the SRAM setup. A 15-level XOR stage between
       regions failed by 40 to 150 ps, and a stage after an SRAM had 315 ps, not 390.
     - serious
     - Budgets by stage type, and the hit way is registered before the data macro is read.
     - placement run, sign-off timing
     - open
   * - DR-11
     - On the platform's clock wire model (0.73 ps/um) the tree to the southwest sinks took
       415 ps against the 380 ps limit.
     - serious
     - Trunk and branches on M6 and M7 with a non-default rule, budgeted by distance.
     - clock-tree run
     - open
   * - DR-12
     - One to three hold buffers on each of about 2,400 SRAM inputs were missing from the size
       estimate.
     - minor
     - 4,000 cells added, about 88,000 in all.
     - synthesis and placement runs
     - open
   * - DR-13
     - A write buffer indexed by address bits [4:0] put a 2 KB or 4 KB stride into one set, at
       about 8 cycles a line.
     - minor
     - Fully associative with a free list.
     - ``+test=workload``
     - open
   * - DR-14
     - An in-order line was parked because an older line was still being released.
     - minor
     - A line bypasses when all older reads have been released or have passed their check.
     - ``+test=release``
     - open
   * - DR-15
     - The write buffer's address and key flops (5,376) exceeded its 5,100-flop budget, and the
       total neared the 21,700-flop scan cap.
     - minor
     - Write buffer budgeted at 6,500 flops, the ID and expected hash of each read moved
       into the mask SRAM, total 19,800.
     - synthesis run
     - open
   * - DR-16
     - The parts of the insertion budget added up to 350 ps, not 380.
     - minor
     - Restated by distance, as DR-11.
     - clock-tree run
     - open
   * - R2-1
     - All reorder-buffer slots are held by reads of A waiting for a partial line of A, whose
       merge read needs a slot. Nothing moves.
     - serious
     - Slot 63 is reserved for merge reads.
     - ``+test=hazard``, message model
     - open
   * - R2-2
     - Two lines of A drain back to back and both read counter C before the first update lands,
       so both are written with C + 1 and the keystream repeats.
     - serious
     - The counter is incremented at lookup, and each write command carries the next counter.
     - ``+test=hazard``, lookup and drain model
     - open
   * - R2-3
     - Dirty metadata cannot be written back before a planned reset. Lines written since their
       metadata was fetched read back poisoned, and the same keys would reuse counters.
     - serious
     - CTRL.FLUSH writes back dirty lines. Memory written before an unflushed core reset is
       specified as lost.
     - ``+test=reset``
     - open
   * - R2-4
     - A read of A waits for an open partial line of A. A later write to A merges into that line
       before it drains, and the read returns bytes written after it.
     - serious
     - A read closes the matching line to merges.
     - ``+test=hazard``, message model
     - open
   * - R2-5
     - A write to a saturated line is dropped, but memory keeps the old data with a valid tag,
       so later reads return stale data with no sign of the lost write.
     - serious
     - The refused write leaves the counter at all ones, and a read that finds it is poisoned.
     - ``+test=tamper``
     - open

The message model and the lookup and drain model are the two protocol models run by
``make model``. The same review checked and found sound the pin counts, the 17 macros and their
area, the core size, the bandwidth figure, the lane loop, the hash powers, the release sequence,
the MAC unit load, the key store, the scheduler ID space, the scan capacity and the synchronous
resets.

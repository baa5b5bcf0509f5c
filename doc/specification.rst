=========================
iowaite-ime specification
=========================

iowaite-ime encrypts and authenticates the memory traffic of one DDR5 subchannel. It sits
between the request front end and the DRAM scheduler of a server processor with twelve
DDR5-5600 channels, one instance for each of the 24 subchannels. Writes are collected into
64-byte lines, encrypted in counter mode with AES-128 and tagged with a 32-bit polynomial MAC before
they go to the scheduler. Reads are decrypted and checked against their stored tag, then
returned to the front end in request order. A read whose check fails is returned poisoned.

The block is hardened as one flat level, ``iowaite_ime``, in ASAP7 at 709 ps (1.41 GHz) at the
slow corner (SS, 0.63 V, 100 C). It holds about 88,000 cells and 17 single-port SRAM macros.
Everything the block shows at its ports and registers is defined in the interface
specification. This document describes how the block is built and how its sizes and margins
were derived.

Sizing
======

The parameter ``LANES`` sets the number of AES keystream lanes. It is 2 in the hardened block,
and 1 is also supported. A lane accepts a new 128-bit block every second cycle, and each line
needs five blocks, four of keystream and one for the MAC pad. AES therefore sets the line
rate, and it is the one resource that runs at 100% at that rate.

======  ==================  ===============  ===========================
LANES   AES blocks a cycle  cycles per line  bandwidth at 1.41 GHz
======  ==================  ===============  ===========================
2       1                   5                18.0 GB/s
1       0.5                 10               9.0 GB/s
======  ==================  ===============  ===========================

A DDR5-5600 subchannel is 32 bits wide, and its peak is 5600 MT/s x 4 B = 22.4 GB/s. At two
lanes the block carries 64 B x 1.41 GHz / 5 = 18.0 GB/s, which is 80% of that peak, for reads
and writes combined. The other resources (each SRAM port and the MAC unit) are planned at 80%
or less at this rate for any read share and any return order.

Data flow
=========

Write path
----------

A write request and its two 256-bit beats enter on the west side. The request takes a line in
the write buffer, unless an open line with the same line address and key ID is already
resident, in which case the beats merge into it by byte enable. The beats go into the data
macros and the byte mask of the line is updated by read-modify-write.

Lines drain oldest first. When a line starts its drain it is closed to merges, and it looks up
its counter and stored tag. The counter cache increments the counter at that lookup, so the
line owns counter C + 1 from then on and a later line of the same address cannot take the
same value. If the byte mask is not all ones, the line first issues a merge read under the old
counter C. That read takes the reserved reorder-buffer slot, and its verified old bytes fill the
gaps in the line. The full line then gets its four keystream blocks and its pad under C + 1,
is encrypted and hashed, and leaves east as one write command with two data beats. The new tag
is written into the MAC cache when the MAC unit delivers it.

A write line stays allocated, and a later read can still match it, until its command has been
accepted east and both its counter and its tag are in the caches. Only then is the line
returned to the free list.

Read path
---------

A read request takes a reorder-buffer slot and a write-buffer line, both in request order.
If an unfinished write line has the same address, the read closes the newest such line to
merges and waits until it is finished. The read then looks up its counter and stored tag.
The lookup is non-blocking. A miss waits in the miss table while later requests to other
lines go on.

With the counter known, the read sends its five blocks into the keystream lanes. The four
keystream blocks are written into its reorder-buffer slot, and the pad is combined with the
stored tag into the expected hash, which goes into the read's mask entry together with its
front-end ID. The read command is sent east only after the last of the five blocks has entered
a lane. In the normal case the keystream is then ready before the data can return.

When the data arrives, the keystream is read from the slot, the beats are decrypted and the
ciphertext is hashed. The MAC unit gives read checks priority over write tags. A line goes
straight to the front end when all older reads have been released or have passed their check.
Otherwise its ciphertext parks in its write-buffer line and is read again at release. A line
that arrives before its keystream parks the same way. Responses leave in request order, with
poison when the computed and expected hashes differ.

Units
=====

Each unit is one module, instanced once in ``iowaite_ime`` except the lanes and the metadata
cache, which are instanced twice. Cell and flop counts are estimates for LANES = 2.

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - Instance (module)
     - Structure
     - Cells
     - Flops
   * - ``u_keystream`` (``ime_keystream``), lanes ``u_lane[0]``, ``u_lane[1]`` (``ime_aes_lane``)
     - AES-128 with the key expanded on the fly beside the data. Five round units of two
       stages each, passed twice, plus a return stage, give an 11-cycle loop in which new and
       returning blocks take turns. Composite-field S-boxes, cut at byte-wide points so each
       stage holds 256 bits of state and key. Latency 23 cycles.
     - 19,000 a lane
     - 3,000 a lane
   * - ``u_mac_unit`` (``ime_mac_unit``)
     - Eight word multipliers by H^8 to H^1 for each beat and a ninth for the first beat's sum
       by H^8. Two stages a multiply, reduction after the eight-way sum. Latency 4 cycles.
     - 20,000
     - 1,000
   * - ``u_write_buffer`` (``ime_write_buffer``)
     - 128 lines, fully associative with a free list. Address, key ID and line state in flops.
       Combining, drain, merge reads and parking of early read data.
     - 11,000
     - 6,500
   * - ``u_counter_cache``, ``u_mac_cache`` (``ime_meta_cache``)
     - 2-way, 32 sets of 64-byte metadata lines (16 entries of 32 bits). Valid, dirty, LRU and
       pin bits in flops. Tag read and compare, then a read of the hit way.
     - 2,500 each
     - 700 each
   * - ``u_reorder_buffer`` (``ime_reorder_buffer``)
     - 64 slots of keystream. State, key ID and owned write-buffer line of each slot in flops.
     - 3,000
     - 1,200
   * - ``u_request`` (``ime_request``), lookup pipeline (``ime_lookup``), ``u_sched_if``
       (``ime_sched_if``)
     - West intake, lookup order and its 8-entry job table, hazards, east commands, credits and
       the edge registers.
     - 6,000
     - 3,000
   * - ``u_key_store`` (``ime_key_store``), ``u_reg_port`` (``ime_reg_port``)
     - Keys in SRAM, key-valid bits, configuration, status and counters in the core domain.
       The reg_clk side holds only the handshake.
     - 1,500
     - 700
   * - hold and port buffers
     - One to three delay cells on each of about 2,400 SRAM inputs (50 ps hold in the
       typical-only macro model) and buffers on the input ports.
     - 4,000
     -
   * - total
     -
     - 88,000
     - 19,800

SRAMs, clock gates and synchronizers are instanced only through the wrappers ``ime_sram_*``,
``ime_clock_gate``, ``ime_sync`` and ``ime_reset_sync``. All flops except those in the
synchronizers have a synchronous reset or none, because ASAP7 has no scan flop with an
asynchronous reset.

Memories
========

All memories are single-port macros. A read returns data in the next cycle, and a write is a
whole-word write. Partial updates are read-modify-writes.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Instances
     - Macro (words x bits)
     - Contents
   * - ``wb_data0``, ``wb_data1``
     - fakeram_256x128
     - 128 lines x 2 beats. One entry is one 256-bit beat across both macros. Write data,
       or the ciphertext of a parked read.
   * - ``wb_mask``
     - fakeram7_128x64
     - One entry a line. The byte mask of a write line, or the front-end ID and expected hash
       of the read that owns the line.
   * - ``rob0`` to ``rob3``
     - fakeram7_128x64
     - Keystream of 64 slots x 2 entries of 256 bits across the four macros.
   * - ``ctr_data0/1``, ``mac_data0/1``
     - fakeram7_64x256
     - Metadata lines, one macro a way, one entry is half a line.
   * - ``ctr_tag0/1``, ``mac_tag0/1``
     - fakeram_32x46
     - Line tag of each set, one macro a way.
   * - ``key0``, ``key1``
     - fakeram7_64x256
     - Indexed by key ID. Entry k of ``key0`` is {Kenc, Kmac} with Kenc in bits [255:128].
       Entry k of ``key1`` holds H^n in bits [32n-1:32n-32] for n = 1 to 8.

Port load
---------

The port of each SRAM group is counted in accesses per line. Each read owns a write-buffer
line from intake to release, which gives its parked data and its check values a place that no
other line competes for.

=================  ===========================================  ====================================
Group              Write line                                   Read line
=================  ===========================================  ====================================
write buffer data  2 in, 2 at drain (2 more for each merge)     2 to park, 2 at release (if parked)
byte mask          read-modify-write in, 1 read at drain        1 write, 1 read at arrival, 1 late
reorder buffer     none                                         2 writes from AES, 2 reads
metadata data      1 read, 1 read-modify-write for the update   1 read
metadata tags      1 read, 1 write on a fill                    1 read, 1 write on a fill
key store          1 read of each macro                         1 read of each macro
=================  ===========================================  ====================================

No group sees more than four accesses a line, which is 80% of the cycles at one line every
five cycles. Keystream writes and arrival reads have fixed timing, because neither AES nor the
read data can stall. A two-entry keystream write buffer absorbs their rare collisions, and the
read-data credits bound the arrival bursts. A slot is not read for release before its keystream
and expected hash have been written.

The fakeram libraries are typical-only, so the figures that rest on them are estimates, and
sign-off derates them by 10%.

Lookup and metadata
===================

Counters and tags are kept in metadata lines of sixteen 32-bit entries. One metadata line
covers sixteen consecutive data lines. The counter cache and the MAC cache are two instances of
one 2-way cache with 32 sets. The set index is the low five bits of the metadata line address,
and the tag macro holds the rest of the address.

Lookups are issued in order, reads at intake and write lines at the start of their drain, and
they do not block. A request whose metadata line is being filled
waits in an 8-entry miss table, and later requests to other lines carry on. Requests to the same
data line or to the same metadata line stay in order. Each cache has up to two fills in flight,
and a stream that touches a new metadata line prefetches the next one.

A way with a pending counter or tag update is pinned and cannot be evicted. Updates are
read-modify-writes of the 256-bit entry, made when the value is ready and in order for each
entry. A dirty line is written back on eviction and when software starts a flush, and nothing
else writes metadata.

A counter saturates instead of wrapping. The last value used for encryption is 32'hFFFF_FFFE.
A write that finds 32'hFFFF_FFFE is refused and leaves 32'hFFFF_FFFF behind as the mark of a
lost write, and a read that finds the mark is poisoned. The interface specification gives the
exact rule and the warning at 2^31.

Ordering rules
==============

These rules give the outcomes listed in the interface specification, section Ordering outcomes.

- A write merges into a resident line only if the address and the key ID both match and the
  line is still open. A line closes when its drain starts or when a read of its address
  arrives. Otherwise the write takes a new line, and lines of one address drain in order.
- A read, or a merge read, that matches an unfinished write line waits for the newest such line
  to finish. Because the scheduler keeps same-address order, the read then returns the new data
  with the new tag.
- A write after a read is safe because the read took its counter and expected hash at its
  lookup, before the write's drain could increment the counter.
- Lookups and commands for one data line follow request order. In particular a read's command
  goes east before the command of any later write to the same line.
- Merge reads use the reserved slot 63 and are not released west. Because front-end reads can
  only hold slots 0 to 62, a drain cannot wait for a slot held by a read that waits for that
  drain.
- A merge read that fails its check is counted, and its line is written with the tag inverted.
  Later reads of the line are then poisoned.
- A read command is issued only after its last keystream block has entered a lane. A faster
  return than the scheduler promises is still correct, and the line only parks.
- Core reset clears the key-valid bits. A request with an invalid key ID is poisoned (read) or
  dropped (write) and counted. A key is changed only while no request for its key ID is in
  flight, which STATUS.key_busy reports.

Read release
============

The release bound (interface specification, section Performance) holds the MAC compare and the
reorder-buffer read close together. Cycle 0 is the cycle of the last beat on ``sched_rdata``.

=======  ============================================================================
Cycle    Work
=======  ============================================================================
-1       First beat on ``sched_rdata``. ID, expected hash and H powers read.
0        Last beat on ``sched_rdata``. First keystream entry read.
1        Last beat in the input register. Second keystream entry read.
2 to 3   Products and sum of the last beat.
3 to 4   Sum of the first beat times H^8.
5        Final hash and compare.
6        Release decision and output register.
7        First beat on ``fe_rsp_data``.
=======  ============================================================================

That is seven cycles, one inside the bound, with counter and MAC cache hits and nothing older
pending. The compare stage starts from an SRAM output and is one of the stages held to the
320 ps budget below.

Timing budgets
==============

At SS with LVT cells a flop launches in about 71 ps and needs about 25 ps of setup. Each path
also carries 21 ps of setup uncertainty and 5% OCV on cells and wires, early and late. The
clock tree is about 280 ps deep (see Clocking), and the clock OCV between launch and capture
costs about 28 ps. We subtract those from the period to get the logic and wire budget of each
stage type.

=============================  =====  ===============  ===========  ===============
Term (ps)                      Local  Between regions  From SRAM    SRAM to SRAM
=============================  =====  ===============  ===========  ===============
period                         709    709              709          709
launch                         71     71               240          240
setup                          25     25               25           55
uncertainty                    21     21               21           21
clock OCV                      28     28               28           28
skew                           0      60               60           60
data OCV (5% of logic)         27     24               16           15
logic and wire                 537    480              319          290
=============================  =====  ===============  ===========  ===============

The SRAM launch is the macro's access time with the 10% derate for its typical-only model, and
55 ps is its setup. We therefore plan about 530 ps of logic in a stage within one region
(14 XOR levels), 480 ps between regions (13 levels), 320 ps after an SRAM output and 290 ps from
an SRAM output to an SRAM input. The last figure is why the hit way is registered before the
data macro of a cache is read.

The critical stages are the AES round halves, the multiplier tree, the tag compare after an SRAM
read, the release select and the 256-bit buses that cross the block. The port budgets are
counted from the mean clock arrival at the port registers and are derived in the integration
notes, section Port timing.

Floorplan
=========

Outline
-------

The outline is a rectangle 1.6 times taller than wide at 63% utilization (cell and macro area
over core area), so that it fits the channel's fixed slot.

===============================  ==========  ==========================  =============
Macro                            Count       Size (um)                   Area (um2)
===============================  ==========  ==========================  =============
fakeram_256x128                  2           16.72 x 84.00               2,809
fakeram7_128x64                  5           16.72 x 21.60               1,806
fakeram7_64x256                  6           33.25 x 46.80               9,337
fakeram_32x46                    4           6.08 x 11.20                272
total                            17                                      14,224
===============================  ==========  ==========================  =============

The cells are estimated at 16,000 um2. The 19,800 scan flops take 7,200 um2 at 0.36 um2 each
(SDFHx1), and the other 68,000 cells average about 0.13 um2. The core is then
(16,000 + 14,224) / 0.63 = 48,000 um2, which at 1.6 gives 173 um wide and 277 um tall. The
outline is fixed at RTL freeze from the measured area.

Bands
-----

The block is laid out in three horizontal bands.

- North band, about 55 um. The counter cache takes the west half and the MAC cache the east
  half. Each pair of data macros faces one shared channel with its pin edges, and the two tag
  macros of the cache sit at the south mouth of that channel, next to the lookup logic.
- Logic band, about 132 um. From west to east it holds the west interface and write-buffer
  control, the lookup pipeline, the two lanes in the centre, the MAC unit east of the lanes and
  the scheduler interface at the east edge.
- South band, about 90 um. The write buffer and its mask are at the west end, because write
  data enters and read data leaves on the west. The reorder buffer is next to them, and
  ``key0`` and ``key1`` sit under the lanes.

The macro pins lie on one edge of each macro (M4). We mirror one macro of each pair to make
the pins face a shared channel, and put back edges against back edges between groups. Macros
keep a 2.2 um halo and stay 8.6 um clear of the block edges, and back-to-back groups stand
4.3 um apart. Routing passes over the macros on M5 and above.

The south band is the tightest row. Its macros take 133 um of width (2 x 16.72 for the write
buffer, 2 x 16.72 for the two columns of 128x64 macros, 2 x 33.25 for the keys), and the edge
clearances and gaps take 26 um more. At the estimated 173 um the three pin channels share about
14 um, so each holds little more than the two halos, and the hold buffers of the SRAM inputs
sit at the channel mouths. A channel gains a third of any growth in core width. A measured cell
area of 19,500 um2 gives a 183 um core and 8 um channels. The north band is easier, with two
channels of about 9 um at 173 um.

Pins
----

=================================  ======  =================================================
Edge                               Pins    Groups
=================================  ======  =================================================
west                               623     ``fe_req`` 61, ``fe_wdata`` 291, ``fe_rsp`` 271
east                               577     ``sched_cmd`` 51, ``sched_wdata`` 259,
                                           ``sched_rdata`` 267
south                              151     register port 85, scan 66
northeast corner                   2       ``core_clk``, ``core_rst_n``
total                              1,353
=================================  ======  =================================================

West and east pins are on M4 and M6, the horizontal layers. They are placed along the logic band
(132 um), because the macros block the other two bands at those edges. The west side then needs
4.7 pins a micron. At a spacing of four tracks (0.19 um on M4, 0.26 um on M6) the two layers
give about 9 pins a micron, close to twice the room the edge needs. South pins are on M5 along
the south edge, where the edge clearance of the macros leaves room for their wires.

Layers and power grid
---------------------

Signals route on M1 to M7. M8 and M9 are left to the chip grid. The block grid has cell rails
on M1 and M2, straps on M5 and M6 over the logic and over the macros (whose supply pins are on
M4), and straps on M7 across the whole block. The M7 straps are the block's supply pins, and the
chip feeds them where its M8 straps cross them. The static drop limit and its split with the
chip grid are given in the integration notes, section Power.

Clocking
========

Core clock
----------

``core_clk`` enters at the northeast corner, where the channel clock leaves the PHY. A trunk on
M6 and M7 with a non-default rule (double width and spacing) runs to the centre of the logic
band, and branches on the same layers reach each region. Clock gates sit at their registers,
so the long wires are shared and ungated. SRAM clock pins hang on the register tree instead of a
separate tree, to keep them aligned with the flops they talk to.

The budget is set by distance. The farthest sink, at the southwest corner, is about
173 + 277 = 450 um of wire from the root.

=========================================================  ==========
Part                                                       Delay (ps)
=========================================================  ==========
trunk and branch, 450 um at about 0.4 ps/um (M6, M7, NDR)  180
clock gate                                                 40
leaf net and buffers                                       60
total, farthest sink                                       280
limit                                                      380
=========================================================  ==========

On the platform's default clock wire model (about 0.73 ps/um) the same route costs about
330 ps before gate and leaf, which overruns the limit. The upper layers and the rule are
therefore needed. Nearer sinks are padded up to the same depth, and skew is held to 60 ps.
The port registers are kept within 30 ps of the mean clock arrival, because the port budgets
count from that mean.

Register clock
--------------

``reg_clk`` (10 ns, asynchronous to ``core_clk``) enters on the south edge near the register
port and clocks only the handshake side of that port. The crossing is a four-phase handshake
with two-flop synchronizers in both directions and data held stable by the requester and by the
core. The core domain's reset also reaches the reg_clk side through a synchronizer, so that side
can end a transfer that the core will not answer.

Modes
-----

=======  ====================================  ========================================
Mode     Case analysis                         Clocks
=======  ====================================  ========================================
func     ``scan_en`` = 0, ``test_mode`` = 0    ``core_clk`` 709 ps, ``reg_clk`` 10 ns
shift    ``scan_en`` = 1, ``test_mode`` = 1    both 10 ns
=======  ====================================  ========================================

Resets
======

``core_rst_n`` and ``reg_rst_n`` are active low. Each is asserted asynchronously at its port and
released through an ``ime_reset_sync`` in its domain, whose two flops are the only ones with
an asynchronous reset. In test mode the synchronizer passes the port straight through, which
makes reset controllable during scan. ``core_rst_n`` is the subchannel reset, shared with the
front end and the scheduler, so no transfer on the west or east side crosses it.

A reset of one domain alone aborts that domain's side of a register transfer, and the other side
completes it with an error status. The minimum length is set by the slower clock. A core reset
must be seen by the reg_clk side through its two-flop synchronizer, and the handshake must then
settle, which takes about five reg_clk cycles. That is far more than the two-flop release and
the single reset cycle that the core pipeline needs, and it also covers a reg_clk reset seen
from the core side. The lengths and outcomes are stated in the interface specification, section
Resets.

Power
=====

Pipeline registers are clock-gated by their valid signals in groups of 16 to 64 flops. The
target is that at least 92% of flops sit behind a clock gate. When a lane or the MAC unit is
idle, its operand registers are not clocked and the XOR trees see no toggles. Each isolation
enable is registered in several copies, so that no copy drives more than 64 loads.

Standard-cell power is measured from the testbench's activity at full load (the workload run),
at 30% load and at idle.

=========================  ==============================
Target                     Limit
=========================  ==============================
idle                       at most 15% of full-load power
30% load                   at most 45% of full-load power
flops behind clock gates   at least 92%
SLVT cells                 at most 28% of cells
=========================  ==============================

SLVT is used only on critical paths, for the socket's leakage budget. The macros have no power
data in their abstracts, and IR analysis takes 1.5 mW for each macro.

Test
====

Scan uses 32 chains of at most 700 flops, shifted at 100 MHz on both clocks. Chain 0 holds the
reg_clk domain, which has under a hundred flops. Chains 1 to 31 hold the core domain, which
caps the core at 31 x 700 = 21,700 flops. The estimate of 19,800 flops leaves 1,900 (9%) of
room, and the first synthesis checks the flop total against that cap.

The test enable of each ``ime_clock_gate`` is tied to ``scan_en``, and gated flops shift with
the rest. The RTL declares the scan ports and drives ``scan_out`` to 0. The chains are stitched
by location after the first global placement. One load of the longest chain takes 700 x 10 ns = 7 us.

Verification
============

The testbench is self-checking and written from the interface specification alone. It drives
both sides with models of the front end and of the scheduler and its memory, and checks each
response and the memory image against a reference model.

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - Run
     - Traffic
     - Result
   * - ``+test=workload``
     - Sustained read and write mix with out-of-order returns, a read-only phase, a sequential
       stream larger than both caches and a 4 KB stride.
     - ``FIGURE line_cycles``, full-load activity
   * - ``+test=load30``
     - The same mix at 30% of the full rate.
     - 30% activity
   * - ``+test=idle``
     - Clocks running, no traffic after setup.
     - idle activity
   * - ``+test=release``
     - Consecutive in-order reads with cache hits and nothing older pending.
     - ``FIGURE release_cycles``
   * - ``+test=hazard``
     - Reads, writes and partial writes to one line at every cycle offset, drains under
       command back-pressure, two key IDs on one line, a full reorder buffer during merge reads.
     - responses and memory image
   * - ``+test=miss``
     - Misses, fills, prefetches and evictions with pending updates, sequential writes across
       two metadata lines.
     - no poison on read back
   * - ``+test=tamper``
     - Altered ciphertext, tags and counters in the memory image, counters preset near
       saturation.
     - poison and error counts
   * - ``+test=keys``
     - Key programming, key changes against ``key_busy``, invalid key IDs, the register map.
     - register values, poison
   * - ``+test=reset``
     - Each reset alone and both together at minimum length, mid-traffic, from a random state,
       in each cycle of a register transfer, and a flush before a planned reset.
     - port states, first transfer after release
   * - ``+test=short``
     - The scheduler at its shortest return and one cycle below it, and bursts at the credit
       limit while AES output lands.
     - correct data, late release only

Scripts in the project cover what sign-off does not measure: a scan shift through each
chain, a four-state simulation in which no control output is unknown after reset, utilization,
insertion delay, skew, the clock-gated share, the SLVT share, the three power figures and the
clock-pin slew.

Protocol models
===============

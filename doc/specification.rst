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
slow corner (SS, 0.63 V, 100 C), with one keystream lane. Its netlist holds 94,020 standard
cells, its layout 112,064 placed cells (section Size as built), and it holds 17 single-port SRAM
macros. Everything the block shows at its ports and registers is
defined in the interface specification. This document describes how the block is built and how
its sizes and margins were derived.

Sizing
======

The parameter ``LANES`` sets the number of AES keystream lanes, 1 or 2. A lane accepts a new
128-bit block every second cycle, and each line needs five blocks, four of keystream and one for
the MAC pad. AES therefore sets the line rate, and it is the one resource that runs at 100% at
that rate.

======  ==================  ===============  ===========================
LANES   AES blocks a cycle  cycles per line  bandwidth at 1.41 GHz
======  ==================  ===============  ===========================
2       1                   5                18.0 GB/s
1       0.5                 10               9.0 GB/s
======  ==================  ===============  ===========================

A DDR5-5600 subchannel is 32 bits wide, and its peak is 5600 MT/s x 4 B = 22.4 GB/s. At two
lanes the block would carry 64 B x 1.41 GHz / 5 = 18.0 GB/s, which is 80% of that peak, for reads
and writes combined. The other resources (each SRAM port and the MAC unit) are sized for 80% or
less at that rate for any read share and any return order, so at one lane they run at 40% or less.

The hardened size is LANES = 1. The hand-off sheet plans two lanes, accepts one or two, and asks
for about 82,000 placed cells. We harden at whichever size comes nearest that figure in trial
synthesis. The trial runs (run record "Trial synthesis and the choice of LANES") gave these counts.

================================  ==========  ==========
RTL                               LANES = 2   LANES = 1
================================  ==========  ==========
first full RTL                    140,074     93,854
control units cut down            116,417     about 92,000
================================  ==========  ==========

Both sizes are above the plan's 88,000 cells. Part of the excess is single inverters at flop
outputs, which the plan's estimate left out (9,174 cells of the frozen netlist at one lane). The
sheet's 82,000 placed cells is an estimate that the full function exceeds at one lane, so the
planned size is that of the frozen netlist and its layout (section Size as built).

At one lane the block sustains one line every ten cycles (9.0 GB/s), which is the line-rate goal
of the specification's limits at the size built. The RTL default is ``LANES = 1``, which the
testbench and the layout flow use. The two-lane size still builds, and the keystream's unit bench
runs at both sizes. The two-lane build measures 5.17 cycles a line in the workload run against
five, and its cold stream runs at 5.66 against a limit of 5.75 (run line-rate3, whose record
names the causes that remain).

The workload run measures the rate over a window of requests taken in at the west port
(interface specification, section Performance), so both ends of the window are the same event
and the figure is the mean over 1,200 requests of a steady read and write mix. Because every line takes five blocks at one block every
second cycle, the figure is 10.0 only when the lane takes a block in every slot of the window.
Run line-rate1 counted those slots.

Data flow
=========

Write path
----------

A write request and its two 256-bit beats enter on the west side. The request takes one of the 32
write lines of the write buffer, unless an open line with the same line address and key ID is
already resident, in which case the beats merge into it by byte enable. The beats go into the data
macros and the byte mask of the line is updated by read-modify-write. The beats take the data
port only in cycles that parking, releases, sends and fill copies leave free, so the write buffer
queues the beat work of up to eight accepted requests. A write is then taken in while the port is
busy, and the requests behind it go on to the lookup.

One drain engine takes the write lines in allocation order. When a line starts its drain it is
closed to merges. If its byte mask is not all ones, the line first issues a merge read under the
old counter C. That read uses the reserved slot 63 and the reserved write-buffer line 127, and its
verified old bytes fill the gaps in the line. The full line then takes one of twelve write
contexts, which use reorder-buffer slots 51 to 62 for their keystream, and looks up its counter
and stored tag. The counter cache increments the counter at that lookup, so the line owns counter
C + 1 from then on and a later line of the same address cannot take the same value.

The context's four keystream blocks go into the reorder buffer and its pad into the line's mask
entry. A send engine takes the contexts in allocation order. It reads the line and its keystream,
XORs them into the scheduler interface's line buffer and sends one write command with two data
beats east. The same buffer feeds the ciphertext to the MAC unit, and the new tag is written into
the MAC cache by read-modify-write when the MAC unit delivers it. Each beat leaves the buffer into
the east write-data register. At two lanes a hold register behind it takes the next beat while that
register still waits for the scheduler, so the buffer can take the next line as soon as its second
beat has left. One lane, at a line every ten cycles, has no hold register.

A write line stays allocated, and a later read can still match it, until its command has been
accepted east and both its counter and its tag are in the caches. Only then is the line
returned to the free list.

Read path
---------

A read request takes the next of the 51 front-end reorder-buffer slots (0 to 50) in request order,
and with it the write-buffer line that belongs to that slot. If an unfinished write line has the
same address, the read closes the newest such line to merges and waits until it is finished. The
read then looks up its counter and stored tag (see Lookup and metadata).

With the counter known, the read sends its five blocks into the keystream lanes. The four
keystream blocks are written into its reorder-buffer slot, and the pad is combined with the
stored tag into the expected hash, which goes into the read's mask entry together with its
front-end ID. The read command is sent east only after the last of the five blocks has entered
a lane. In the normal case the expected hash is then in place before the data can return.

Every arriving line is parked in the write-buffer line of its slot and released from there. When
the expected hash is already in the mask entry, the MAC unit checks the line on the same cycles
in which it is parked. Otherwise, for a line that came back before its keystream, the parked line
is read again and checked later. The oldest slot is released once its check is done and its
keystream is written. The release reads the parked ciphertext and the keystream together and
XORs them into the output register. Responses leave in request order, with poison when the check
fails.

Units
=====

Each unit is one module, instanced once in ``iowaite_ime`` except the lanes and the metadata
cache. The cell and flop columns are the plan's estimates for LANES = 2. Section Size as built
sets the frozen netlist against them.

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - Instance (module)
     - Structure
     - Cells
     - Flops
   * - ``u_keystream`` (``ime_keystream``), lanes ``u_lane[0]``, ``u_lane[1]`` (``ime_aes_lane``)
     - AES-128 with the key expanded on the fly beside the data. One entry register, shared by
       the lanes, adds the cipher key to the block and moves block and key into the tower basis,
       where they stay inside the lanes. Each lane is a ring of five round units of two stages,
       cut right after the byte inversion. A block runs rounds 1 to 5, waits one cycle in the
       return stage and runs rounds 6 to 10 on the same units, so new and returning blocks take
       turns. A shared output register converts the result back. The latency is 23 cycles
       (1 + 10 + 1 + 10 + 1). With two lanes ``in_ready`` is always high. With one lane it is high
       in the first cycle after reset and then every second cycle.
     - 19,000 a lane
     - 3,000 a lane
   * - ``u_mac_unit`` (``ime_mac_unit``)
     - Beat data and H powers first go into clock-gated input registers, so the ``key1`` output
       can feed the H powers in directly. The next stage forms the eight word products of a beat
       and their unreduced sum. The stage after reduces the first beat's sum and multiplies it by
       H^8. The last stage adds the two, reduces once, and applies the pad and the zero flag.
       ``out_valid`` comes exactly 4 cycles after the first beat, and a new line can start every
       second cycle.
     - 20,000
     - 1,000
   * - ``u_write_buffer`` (``ime_write_buffer``)
     - The 128 lines of ``wb_data`` and ``wb_mask`` (see Write-buffer lines). Address, key ID and
       state of the 32 write lines in flops, matched fully associatively. Drain engine, the twelve
       write contexts, send engine, merge, parking of arriving lines, tag updates.
     - 11,000
     - 6,500
   * - ``u_counter_cache``, ``u_mac_cache`` (``ime_meta_cache``)
     - 2-way, 32 sets of 64-byte metadata lines (16 entries of 32 bits). Valid, dirty, LRU and
       pin bits in flops. Tag read and compare, then a read of the hit way. Three fill slots with
       write-back of the victim, and next-line prefetch.
     - 2,500 each
     - 700 each
   * - ``u_reorder_buffer`` (``ime_reorder_buffer``)
     - 64 slots of keystream in ``rob0`` to ``rob3``. State and key ID of the 51 read slots and
       of the merge slot in flops. In-order release, poison, and a one-block hold in each half
       that takes lane output while a read has the port.
     - 3,000
     - 1,200
   * - ``u_request`` (``ime_request``), ``u_lookup`` (``ime_lookup``), ``u_sched_if``
       (``ime_sched_if``)
     - West intake, the 8-entry lookup job table, block issue to the lanes, the east command
       queue, credits, the arrival path and the line buffer, and the edge registers.
     - 6,000
     - 3,000
   * - ``u_key_store`` (``ime_key_store``), ``u_reg_port`` (``ime_reg_port``)
     - Keys in SRAM, key-valid bits, configuration, status and counters in the core domain.
       The reg_clk side holds the handshake and the address and data of the transfer.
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

Size as built
=============

The netlist at one lane holds 94,020 standard cells, 15,778 of them flops, and the 17 macros. The
routed layout of run signoff3 holds 112,064 placed standard cells. These figures are the planned
size of the block. The hand-off sheet's 82,000 placed cells is an estimate, and the full function
exceeds it at one lane. Nothing is padded or cut to meet it. The ``cells`` figure of the locked
limits (164,000) is a ceiling at twice the sheet's estimate, because synthesis settings alone move
the count by half, and it is not the planned size. The frozen netlist of commit 6afa6fe held
93,036 cells and 15,515 flops (run size1), and the two later RTL changes (section Outline) account
for the difference.

All figures in this section come from the size report (``make size-report``, run size2 on the
layout of run signoff3), which reads the synthesized netlist and the DEF of the final layout.

By unit
-------

The synthesized netlist is flat. Registers, clock gates and macros keep their instance path
(``u_mac_unit.acc_q[3]$_DFF_P_``), while the other logic cells are only numbered. The report
therefore places each numbered cell by what it connects to. An inverter on a flop's output counts
with that flop. Other logic counts with the one unit whose registers, clock gates or macros it
feeds, or else with the one unit that feeds it. Logic between several units on both sides
(1,160 cells) and the 32 ties of the scan outputs count as other, together with the core reset
synchronizer. Each cell is counted in exactly one row.

The plan columns are for one lane. The plan's lane covers the whole keystream, so it compares
with the lane and its shared entry and output stages together (23,249 cells and 3,508 flops).
At two lanes the plan adds up to 88,500 cells and 19,800 flops.

====================================  ==========  ==========  =========  =======  ================
Unit                                  Plan cells  Plan flops  Cells      Flops    Output inverters
====================================  ==========  ==========  =========  =======  ================
keystream lane (``u_lane[0]``)        19,000      3,000       21,947     3,103    1,571
keystream entry and output stages                             1,302      405      179
MAC unit                              20,000      1,000       18,892     722      182
write buffer                          11,000      6,500       15,739     3,377    1,870
counter cache                         2,500       700         7,072      1,117    654
MAC cache                             2,500       700         7,422      1,168    591
reorder buffer                        3,000       1,200       6,207      1,250    1,187
request and scheduler interface       6,000       3,000       11,496     3,978    1,860
key store and register port           1,500       700         2,674      652      547
status                                                        48         4        1
other                                                         1,221      2        2
hold and port buffers                 4,000                   in layout
total                                 69,500      16,800      94,020     15,778   8,644
====================================  ==========  ==========  =========  =======  ================

The netlist is 28,520 cells above the plan's 65,500 synthesized cells at one lane. Almost a third
of that is the 8,644 inverters at flop outputs, which the plan left out. The ASAP7 flops have only
an inverted output, and synthesis keeps every register at its own polarity so that equivalence
checking can pair registers. Most of the rest is in the control units. The two metadata caches
hold 9,494 cells more than planned, the request and scheduler interface 5,496, the write buffer
4,739 and the reorder buffer 3,207. The MAC unit is 1,108 cells under its estimate. The netlist
has 15,778 flops against the plan's 16,800, mainly because the write buffer keeps address and key
flops for its 32 write lines only (3,377 flops against 6,500, with the 256 flops of the
write-after-read marks).

Added in layout
---------------

Layout names every cell it adds after the step that adds it, and a synthesized cell keeps its
name even when repair resizes it. The report sorts the cells of the final layout by name and
cell type, and fails if a cell fits no kind or more than one, or if a kind that the flow makes is
missing.

=========================================  =======  ==========================================
Kind                                       Cells    Added by
=========================================  =======  ==========================================
synthesized standard cells                 94,020   synthesis
removed in layout                          -2,028   repair, scan stitching
tie cells                                  83       repair at placement
port buffers                               1,283    placement, on the signal ports
fanout and slew buffers                    713      design-rule repair from placement on
setup repair buffers and inverters         7,296    setup repair from placement on
setup repair rebuilt logic                 1,587    setup repair from placement on
clock tree buffers                         1,493    clock tree (17 of them for the SRAM clocks)
hold buffers                               5,852    hold repair from the clock tree on
scan link buffers                          1,765    scan order, on long links and scan outputs
placed standard cells                      112,064
=========================================  =======  ==========================================

The removed cells are 947 buffers and inverters of synthesis that repair took out, 1,049 logic
cells that setup repair replaced when it rebuilt their cones, and the 32 ties of the scan
outputs, which stitching replaces with the chains. The hold and port buffers together (7,135)
compare with the plan's 4,000. The tree has no inverters, and the chains have no lockup cells,
because they are ordered by clock latency. Resizing adds no cells, but of the 91,992 synthesized
cells that remain, 7,868 have a new size and 8,561 only a new threshold flavour, and 15,774 flops
are scan flops. The four reset synchronizer flops keep their asynchronous reset and stay outside
the chains.

Physical cells are not counted as placed cells. The layout also holds 1,482 tap cells, 6,312 row
end cells, 59,768 decap cells and 62,002 filler cells, which with the placed cells and the 17
macros make up its 241,645 instances.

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
       parked read lines, fill lines and the merge read's old line.
   * - ``wb_mask``
     - fakeram7_128x64
     - One entry a line. The byte mask of a write line, or the front-end ID (bits [43:32]) and
       expected hash (bits [31:0]) of the read that owns the line.
   * - ``rob0`` to ``rob3``
     - fakeram7_128x64
     - Keystream of 64 slots x 2 entries of 256 bits. Slot s uses entries 2s and 2s + 1.
       ``rob0`` and ``rob1`` hold the even blocks, ``rob2`` and ``rob3`` the odd ones.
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

Write-buffer lines
------------------

The 128 lines of the write buffer are split by use. A read line is tied to its reorder slot, so
it needs no match logic, and only the write lines are searched by address.

==========  =====  ==============================================================
Lines       Count  Use
==========  =====  ==============================================================
0 to 31     32     Write lines, fully associative on address and key ID
32 to 63    32     Not used
64 to 66    3      Counter-cache fills, the line of the same number as the fill ID
67          1      Not used
68 to 70    3      MAC-cache fills, the line of the same number as the fill ID
71          1      Not used
72 to 122   51     Read lines, line 72 + s for reorder slot s (0 to 50)
123 to 126  4      Not used
127         1      The merge read's old line
==========  =====  ==============================================================

Reorder-buffer slots 0 to 50 hold front-end reads, 51 to 62 the keystream of the twelve write
contexts, and 63 the merge read.

Port load
---------

The port of each SRAM group is counted in accesses per line, and the line buffer and the east
write-data register in cycles per line. Each read owns its write-buffer line from intake to
release, which gives its parked data and its check values a place that no other line competes for.

=================  ===========================================  ====================================
Group              Write line                                   Read line
=================  ===========================================  ====================================
write buffer data  2 in, 2 at send                              2 to park, 2 at release
byte mask          1 write in, pad written, pad read at send    1 write, 1 read at arrival, 1 at
                                                                release
reorder buffer     2 writes from AES, 2 reads at send           2 writes from AES, 2 reads
metadata data      1 read, 1 read-modify-write for the update   1 read
metadata tags      1 read, 1 write on a fill                    1 read, 1 write on a fill
key store          1 read of each macro                         1 read of each macro
line buffer        4 cycles                                     only for a late check
east write data    2 beats, 2 cycles each                       none
=================  ===========================================  ====================================

No group sees more than four accesses a line, which is 80% of the cycles at one line every
five cycles. The east write-data register sees the scheduler's ready a cycle late, so it takes a
beat every second cycle at most, and a write line needs four of its five cycles there. A write
line holds the line buffer for four cycles when the write buffer's ports are free: two cycles of
reads of the line and its keystream, a cycle in which the first beat moves into the east register,
and a cycle in which the second moves into the hold register behind it. The buffer is granted
again in that last cycle. At one lane, without the hold register, the buffer is held until the
second beat has moved into the east register. A metadata write-back takes the line buffer and the east register in the
same way. The rate is stated for full lines. A write that merges into a resident line adds a
read-modify-write of its beats and mask, and a partial line adds its merge read. A read line
checked late, because it came back before its keystream, reads its parked data and mask entry
once more. A metadata fill that its cache cannot take straight in parks and is copied, which
is four more accesses. At two lanes 15 of the 260 fills of the workload run park (run line-rate5),
where half did before the later fill timings below (run line-rate4).
Keystream writes and arrival parking have fixed timing, because
neither AES nor the read data can stall. Only a release can delay the parking of an arriving
first beat, into the skid register described below. The read-data credits bound the arrival
bursts.

A one-block hold in each half of the reorder buffer absorbs a keystream write that meets a read,
and one block a half is enough at both sizes. The even blocks of a line go to the low half and the
odd ones to the high half, so at two lanes, where a line's four blocks leave in four consecutive
cycles, a half gets at most one block in two cycles (at one lane, one in four). A release reads
both halves for two cycles and starts only when both holds are empty, so each half meets at most
one block during it and holds that block. A single read (a write's send or a merge read) waits
while a block would meet a full hold. Read returns park in the write buffer and never take the
reorder-buffer port, so the four read credits do not add to the holds, however many lines return
back to back. Four assertions in the reorder buffer stop the testbench if a half gets two blocks in
consecutive cycles or a hold would take a second block, because a lost keystream block would
release wrong data without poison.

A slot is not read for release before its keystream and expected hash have been written.

A release starts in a cycle in which no line parks and no second cycle of an earlier access is
reserved. At one lane it also waits for a cycle in which no line parks next, so it has two free
cycles. At two lanes, when the first beat of an arriving line would park in the release's second
cycle, the release keeps the port and the beat waits in a one-beat skid register of the write
buffer. The
skid is written in the next cycle without a park or a reserved second cycle. While it is full,
every other user of the data port waits, the next release included, so nothing reads the line
before its first beat is in place. A release at two lanes therefore needs one free cycle, not two,
and the single free cycles that parks leave between them when returns are spread in time are not
lost.

A release reads the mask entry in its first cycle, and it takes the mask port ahead of a pending
pad write. The pad register holds one pad, and pads come at most one every five cycles. A pad
write also waits for an arrival's mask read and for the write half of a mask read-modify-write.
At most three such cycles come in a row (a read-modify-write, a release, and the mask read of a
line whose first beat went into the skid), so the pad is written before the next one arrives,
which an assertion in the write buffer checks. In the cold stream a release that waited for the
pad write lost its window between two parked lines, and the head then waited for the next window
while the read slots filled (run line-rate3).

The fakeram libraries are typical-only, so the figures that rest on them are estimates, and
sign-off derates them by 10%.

Lookup and metadata
===================

Counters and tags are kept in metadata lines of sixteen 32-bit entries. One metadata line
covers sixteen consecutive data lines. The counter cache and the MAC cache are two instances of
one 2-way cache with 32 sets. The set index is the low five bits of the metadata line address,
and the tag macro holds the rest of the address.

Reads from the intake, and drains and merge reads from the write buffer, wait in an 8-entry job
table. Reads leave the last two entries free for drains and merge reads. The ready jobs take turns
to probe both caches at once. When both hit, the counter (and for a read the stored tag) comes
back five cycles after the probe, the key is read and the five blocks enter the lanes. A job that
misses keeps its entry and is probed again once a fill of the cache it missed has completed. The
table does not keep the order of jobs. The order of requests to one data line comes from the
waits in the ordering rules below.

Each cache has three fill slots. A fill evicts its victim (with a write-back when the line is
dirty) and reads the metadata line through the scheduler. When the first beat reaches the
scheduler interface's boundary register, the cache takes both beats straight into its data macro
if its data port is free in the next two cycles and its tag port in the second. Each beat passes
through the cache's read-modify-write register and is written a cycle after it is loaded. At two
lanes a beat may also be loaded a cycle late from the interface's arrival register, which holds
each beat one cycle after the boundary register, so the cache tries three timings in order: both
beats on time, the second beat late, and both late, with the data writes and the tag write moving
with them. Otherwise the line parks in the fill line of its slot in the write buffer and is copied
into the cache from there. One lane builds only the on-time fill (``LATE_FILLS``), since its data
port has room. A demand miss also prefetches the next metadata
line. When the previous demand miss was on the line before, or on another word of the same
metadata line, it prefetches the three lines after it instead, because the requests then form a
stream. The first hit on a prefetched line prefetches the three lines after that line. A
prefetch that finds its line present or already on its way costs one tag read. A prefetch waits
for a free fill slot.

The prefetch depth follows from the stream rate and the scheduler's slowest return. At two lanes
a stream uses up one metadata line (sixteen data lines) in 80 cycles, and the scheduler may take
200 cycles to return a line, to which the fill adds its own steps (victim, command, parking and
copy, about 15 cycles). Three lines in hand last 240 cycles, where two lasted 160 and the stream
stopped for about 50 cycles at each slow return. Three lines in flight need three fill slots, and
the first demand miss of a stream needs a fourth, so the stream's third line leaves when the first
one has been copied, which is still 225 cycles ahead of its use. A stream is seen at its second
request, while its first line is still on its way. With a stream found only at the first hit on
its second line, the third line left 80 cycles before its use (run line-rate3).

A counter increment is written back two cycles after its data read. A probe of the same set waits
those two cycles, so it reads the incremented entry. A drain pins its way of the tag cache until
its tag update is written, and a pinned way is never evicted. Only the oldest write context that
still waits for its lookup may pin the second way of a tag set. Younger contexts could otherwise
pin both ways of the set the oldest one needs, and since contexts send in order, none would move.
A drain that is refused the pin waits for a write line to finish, or for its counter fill when
its counter missed as well.
Tag updates are read-modify-writes of the 256-bit entry, made when the MAC unit delivers the tag,
in line order. A tag update takes the cache's ports ahead of a fill copy, since the copy's grant
from the write buffer comes late in the cycle. A dirty line is written back on eviction and when software starts a flush, and
nothing else writes metadata.

A flush first waits until the write lines of the writes accepted before it have drained. The
write buffer marks the lines in use in the cycle that the flush starts, and a mark clears when
its line is freed, so lines allocated later do not hold the flush. Writes accepted during the
flush therefore do not delay it, and a write still in the intake when the flush starts counts as
one of them. Each cache then walks its 64 ways and writes back every dirty one. Probes, fills and
tag updates go on during the walk, so a flush written amid traffic ends in a time that does not
depend on that traffic. The walker keeps the way that it checks or writes back out of victim
choice, and at a dirty way that a fill is evicting it waits until the fill's own write-back is
granted. A line made dirty behind the walker stays dirty, as can any metadata line of a write
accepted during the flush. A write-back is granted when its command enters the scheduler
interface's two-entry command queue, which may still wait for ``sched_cmd_ready`` long after the
walk has ended. The interface therefore marks the write-backs granted during a walk, and FLUSH
falls only once both walks are done and no marked command or data beat is left in the queue, the
command register, the line buffer or the write-data register.

A probe books the tag port one cycle ahead and the data port three cycles ahead (five for an
increment), before victim tag reads, write-back reads and fill copies choose their cycles. A probe
that increments or pins also keeps its set out of victim choice until it has passed. A job that
misses while no fill of its cache is active probes again six cycles later, so a few such jobs
could keep those steps out for good. A cache therefore holds new probes once a victim tag read,
write-back read or fill copy has waited seven cycles for a booked port, or a victim choice has
found a way and waited seven cycles for its set, until it starts (review rows TL-9 and P-2).

Forward progress
----------------

When the metadata lines of several jobs crowd one set, a fill for one job can evict a line that
another job has fetched but not yet probed, and the jobs can go on evicting each other's lines. For
example, eight cold writes whose counter and tag lines all fall in one set need sixteen lines in
two ways of each cache. A job whose misses have started three fills therefore takes the lookup
hold. Only a miss that starts a fill counts. A miss on a line that a fill is already fetching, a
miss that finds every fill slot busy and a refused pin wait without counting, so a job that only
waits for a slow return or a free slot takes no hold. Until its probe goes, the other jobs of its
set do not launch, and neither cache starts a fill in that set for any other probe (prefetches
included) or gives another probe its last idle fill slot. Bits 8 to 4 of the data line address give
the set in both caches, so the hold is set by them. Jobs of other sets go on. A drain takes the
hold only if it is the oldest write context still waiting for its lookup, because only that one may
pin any way. A younger drain that has reached three such fills gives the hold to that context
instead. The hold passes round-robin over the eight table entries. It is given on the table's state
of the cycle before and ends the cycle after the held probe goes, so that neither the table nor the
caches' acceptance lies on the path that decides which jobs may launch. A hold that lands on an
entry that has probed or been reused in that cycle lasts until that entry's next probe, which costs
time only.

Reads are answered in request order and write contexts are sent in allocation order, so nothing
moves for long unless the oldest read and the oldest write context finish their lookups. Every
job does, the oldest ones included, for these reasons:

- A job that misses probes again after a fill of the cache that it missed completes, or after a
  write line finishes when its pin was refused. Fills end (see below), and as they end their slots
  come free. A miss that waits for a fill on its way hits once that fill is done, unless the line
  is evicted first, and its next miss then starts a fill and counts. So a job whose lines keep
  being lost takes the hold, or passes it to the oldest write context, by its third fill. A job
  that wants the hold gets it after at most seven other holds.
- A job whose misses find every slot busy, or whose pin is refused, waits for other jobs and
  fills, and each of these ends. Once the oldest read and the oldest write context stop, new
  requests stop too, so the slots and the pins come free for the waiting job.
- While a job holds, only its own probes start fills in its set, apart from the fills that were
  already running (three in each cache). Each of these fills ends, because its victim choice
  waits only for ways being filled, pinned ways, the 32 cycles of a fresh line and the flush
  walker's way, and the probe hold above stops other probes from keeping its set busy. A slot is
  always left for the held job. Once the earlier fills have ended, the lines that it fetches stay
  until its next probe, and that probe hits both caches.
- A held drain is the oldest write context waiting for its lookup, so its pin is never refused.
  Younger contexts pin at most one way of a set, and older contexts have finished their lookups.
  Their pins go once their lines are sent and their tags written, which needs no lookup. A held
  read or merge read needs no pin, and the pins in its tag set go the same way.

Holds are rare in normal traffic and touch only one set. A job whose line is still on its way
never counts, so the workload run of the locked testbench keeps its line rate. The set-conflict testbench checks the result against the time the
requests would take served one at a time.

A counter saturates instead of wrapping. The last value used for encryption is 32'hFFFF_FFFE.
A write that finds 32'hFFFF_FFFE is refused and leaves 32'hFFFF_FFFF behind as the mark of a
lost write, and a read that finds the mark is poisoned. The interface specification gives the
exact rule and the warning at 2^31.

Ordering rules
==============

These rules give the outcomes listed in the interface specification, section Ordering outcomes.
Several were added by the protocol models (see Protocol models), and their findings are numbered
M-1 to M-10 in the design review.

Write lines:

- A write merges into a resident line only if the address and the key ID both match and the line
  is still open. Otherwise it takes a new line. A line closes when its drain starts, and the
  newest line of an address also closes when a read of that address is taken in.
- A line is busy from its allocation until the beats of every write in it are written, and only
  then may its drain start, three cycles after its last beat arrives at the earliest. A write of
  the same line and key that directly follows, and arrives no later than that beat, therefore
  always merges (interface specification, section Ordering outcomes, Merging).
- Lines drain one at a time in allocation order. A partial line starts its merge read only after
  every older line of its address has finished (command accepted east, counter and tag in the
  caches). A full line enters the lookup once every older line of its address has its counter,
  and write commands go east in allocation order, so the counters and the memory still follow
  request order (M-2).
- A write line stays matchable until its command is accepted and its counter and tag are in the
  caches.
- Merge reads use slot 63 and line 127, which no front-end request can hold (M-4). A merge read
  that fails its check is counted and not retried, and its line is written with the tag inverted.
  Later reads of the line are then poisoned.

A new line of an address also closes every older open line of that address (M-3). Without this,
a write with two key IDs on one address could merge into an older open line of its own key and
then be overwritten in memory by a younger line of the other key. For example, a partial write of
A with key k1 opens line L0 and a partial write of A with k0 opens L1. A full write of A (data Z)
with k1 then takes a new line L2 instead of merging into L0, and a later read of A with k1
returns Z without poison.

Reads:

- A read, or a merge read, that matches an unfinished write line waits for the newest such line
  to finish. Because the scheduler keeps same-address order, the read then returns the new data
  with the new tag.
- A write to a line with an older read of that line still in the job table is taken in at once,
  but its line does not start its drain until each such read has left the table, that is until
  the read has its counter and its last block is in a lane. The line records the table entries
  that held a read of its address when the write was taken in (or merged), and each mark clears
  when its entry is freed. A read that arrives after the line waits for the line instead, so the
  two never wait for each other. The block issuer does not enter a last block while a read command
  waits for the east queue, so the read's command is queued east before any later write to its
  line can get its pad (M-1). A write after a read is therefore safe, because the read took its
  counter and expected hash first.

  The rule used to stop the write at the intake. Because the intake takes requests in order, one
  write behind a read that waited for a metadata fill then held every later request for the length
  of the fill. In the workload run that cost nine lane slots in a row (run line-rate1).
- A read command is issued only after its last keystream block has entered a lane. A faster
  return than the scheduler promises is still correct, and the line is only checked later.
- A credit goes back to the scheduler when a line has been stored, not when it is released
  (M-5). A parked line counts as consumed.

Metadata:

- Every job holds its table entry from insertion, so a miss never needs a free entry to wait in,
  and a full table stops only new jobs at the intake (M-8).
- A job that missed is probed again, in turn with the other ready jobs, after a fill of the cache
  it missed completes, or at once if no fill of that cache is active. A filled way is kept from
  eviction for 32 cycles, so that the jobs that waited for it can hit it. A job whose misses have
  started three fills takes the lookup hold (see Forward progress). The models' rule that a replay is the
  oldest lookup of its line (M-9) has no counterpart, because the table keeps no order between
  jobs.
- A drain's probe holds every later probe of its set for two cycles, so the next data read of
  the entry comes after its increment is written (M-7).
- A metadata write-back has priority over every other command east, but it also needs the line
  buffer, which write data may hold, and a fill command does not. A fill command therefore waits
  while a write-back of its cache is not yet granted (M-10). The write-back then leaves before
  any fill of the same line, and the scheduler's same-address order returns the written-back
  data.

Keys:

- Core reset clears the key-valid bits. A request with an invalid key ID is poisoned (read) or
  dropped (write) and counted. A key is changed only while no request for its key ID is in
  flight, which STATUS.key_busy reports. A key is busy from the acceptance of a request with it
  until the read is released or its write line has finished, writes merged into the line
  included.

Read release
============

The release bound (interface specification, section Performance) holds the MAC compare and the
release reads close together. Cycle 0 is the cycle of the last beat on ``sched_rdata``, and the
table assumes counter and MAC cache hits and nothing older pending.

=======  ====================================================================================
Cycle    Work
=======  ====================================================================================
-1       First beat on ``sched_rdata``.
0        First beat in the input register. Its slot shows that the expected hash is in place,
         and the H powers are read from ``key1``. Last beat on ``sched_rdata``.
1        First beat in the arrival register. It is parked, and it enters the MAC input
         registers with the H powers. The mask entry (ID and expected hash) is read.
2        Last beat in the arrival register, parked, and into the MAC unit with the expected
         hash. Products and sum of the first beat.
3        First beat's sum times H^8. Products and sum of the last beat.
4        Final sum, reduction and compare against the expected hash. The result is known a
         cycle ahead, so the head slot starts its release. The first parked beat and the first
         keystream entry are read.
5        Check result out of the MAC unit. It sets the poison as the first beat (ciphertext XOR
         keystream) is loaded into the output register. Second beat and entry read.
6        First beat on ``fe_rsp_data``.
=======  ====================================================================================

That is six cycles, two inside the bound, and the bench's release run measures exactly 6. The
stages that start from an SRAM output (H powers into the MAC input registers, parked data and
keystream into the output register) are held to the 320 ps budget below.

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

.. figure:: layout.png
   :width: 40%
   :alt: Layout of iowaite_ime

   Layout of the hardened one-lane block (layout one-route16, drawn by ``make doc-image``).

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

The RTL was frozen at commit 6afa6fe, at one lane. Its synthesized netlist held 93,053 cells,
15,515 of them flops, in 26,970 um2 with the macros, so 12,746 um2 of standard cells. Counting every
flop as its scan twin (SDFHx1) gives 14,277 um2, and with the macros' 14,224 um2 the core is
(14,277 + 14,224) / 0.63 = 45,240 um2. With a die 1.6 times taller than wide and a 2.16 um margin
on each side, the core is 167.2 um x 270.5 um and the die 171.5 um x 274.9 um. The flow's settings
now fix that core size, so the die stays the one that the specification's area goal gives for the
frozen netlist.

Later RTL changes need a reason from a report, a review row or a failing test. Two were made:

- Commit 1d66124 takes a write in while an older read of its line waits in the lookup table, and
  holds the new line's drain instead (section Ordering rules). The reason is the line-rate goal,
  which the old intake stall missed at 10.01 cycles a line (run record "Line rate at one lane").
  It adds 256 flops, eight for each write line.
- Commit ae7d8d4 holds a metadata fill command behind an ungranted write-back of its cache
  (design review row M-10, found by the pipeline model). It adds a few gates and no flop.

The netlist of run signoff3 holds 94,037 cells, 15,778 of them registers, and 14,497 um2 of
scan-counted cells, so the frozen core is filled to 63.5%.

The two-lane grade's RTL changes were made at both sizes (section Two-lane grade), and at one lane
they add 304 flops. Its netlist holds 14,801 um2 of scan-counted cells (run onelevel4), 64.2% of
release 1.0's core, outside the band. The one-lane block therefore takes a new outline by the same
rule: (14,801 + 14,224) / 0.63 = 46,071 um2 of core, which on the placement grid is a core of
168.912 um x 272.700 um and a die of 173.232 um x 277.020 um (47,989 um2, 1.599 times taller than
wide). The flow's settings fix that core size, and its first floorplan is filled to 63.0%
(run onelevel6).

Bands
-----

The block is laid out in three horizontal bands.

- North band, about 55 um. The counter cache takes the west half and the MAC cache the east
  half. Each pair of data macros faces one shared channel with its pin edges, and the two tag
  macros of the cache sit at the south mouth of that channel, next to the lookup logic.
- Logic band, about 132 um. From west to east it holds the west interface and write-buffer
  control, the lookup pipeline, the lanes in the centre, the MAC unit east of the lanes and
  the scheduler interface at the east edge.
- South band, about 90 um. The write buffer and its mask are at the west end, because write
  data enters and read data leaves on the west. ``key0`` and ``key1`` sit under the lanes, and
  the four reorder-buffer macros stand on top of them, two on each, facing the same pin
  channel.

The macro pins lie on one edge of each macro (M4). We mirror one macro of each pair to make
the pins face a shared channel, and put back edges against back edges between groups. Macros
keep a 2.2 um halo and stay 8.6 um clear of the block edges, and back-to-back groups stand
4.3 um apart. Routing passes over the macros on M5 and above.

The south band is the tightest row. Its macros take 117 um of width (2 x 16.72 for the write
buffer, 16.72 for the mask, 2 x 33.25 for the keys), and the edge clearances and the gap between
the write buffer and the mask take 21 um more. In the core of 167 um at one lane the three pin
channels are about 13 um each, so the hold buffers of the SRAM inputs fit in front of the pins.
Six columns side by side, with the reorder buffer beside the keys, left channels of only 7 um at
that width, which is why the reorder buffer stands on the keys. The north band has two channels
of about 12 um.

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
count from that mean. The routed run measured 278 to 329 ps of insertion at SS, a spread of
about 50 ps over the registers, and port registers 19 ps from the mean.

Register clock
--------------

``reg_clk`` (10 ns, asynchronous to ``core_clk``) enters on the south edge near the register
port and clocks only the handshake side of that port. The crossing is a four-phase handshake
with two-flop synchronizers in both directions. The reg_clk side loads the address, write flag and
data into its own registers at the first edge of the request, and the core takes them from there
once the synchronized request rises, so that no core register samples a port of the other domain.
Read data is held by the core until the request falls. The core domain's reset also reaches the reg_clk side through a synchronizer, so that side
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
front end and the scheduler, so no transfer on the west or east side crosses it. The west and
east valid, ready and credit outputs are gated with the synchronized reset, so they fall as soon
as ``core_rst_n`` falls.

A register transfer caught by a core reset is completed by the reg_clk side with zero data and
STATUS.reg_abort. That side waits two reg_clk cycles before it aborts, by which time its
synchronizer shows the core state from after the request rose, so a core reset that ended just
before the request does not abort it. After its own reset the core side waits for the request
to be low, and it rejects a request that is still up, because the reg_clk side is completing that
one as aborted. A transfer caught by a register reset is finished on the core side and counted
in ERR_REG.

The minimum length is set by the slower clock. A core reset must be seen by the reg_clk side
through its two-flop synchronizer, and the handshake must then settle, which takes about five
reg_clk cycles. That is far more than the two-flop release and the single reset cycle that the
core pipeline needs, and it also covers a reg_clk reset seen from the core side. The lengths and
outcomes are stated in the interface specification, section Resets.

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
caps the core at 31 x 700 = 21,700 flops. Trial synthesis gave 15,162 registers at one lane and
18,339 at two lanes, both inside the cap.

The test enable of each ``ime_clock_gate`` is tied to ``scan_en``, and gated flops shift with
the rest. The RTL declares the scan ports and drives ``scan_out`` to 0. The chains are stitched
by location after the first global placement. One load of the longest chain takes 700 x 10 ns = 7 us.

Two-lane grade
==============

Release 1.0 is the one-lane block, hardened flat. The two-lane grade carries one line every five
cycles, twice the rate of one lane. At two lanes synthesis gives about 116,000 cells, more than
one level of sign-off takes on our machine, so the grade is built in two levels. The AES lane,
the one unit that repeats, is hardened once as ``ime_aes_lane`` and placed twice in the top
level ``iowaite_ime_2lane`` as ``u_keystream.u_lane[0]`` and ``u_keystream.u_lane[1]``. The RTL
top stays ``iowaite_ime``. ``LANES`` takes its default from the define ``IME_LANES``, 1 when none
is given, and the two-lane design file sets it to 2, so the testbench builds either size without
an override. The lane is instantiated with no parameter override.

Partition
---------

Each lane holds its own entry register. The keystream at the top adds the cipher key to the block
and moves block and key into the tower basis, and the lane whose phase it is registers the
result. Every lane input therefore ends on a lane register after a short path from a top
register, and every lane output leaves the last round unit's stage register (``done_valid``
through one AND gate). The latency stays 22 cycles at both sizes.

=================  =========  ===============================================================
Lane port          Width      Use
=================  =========  ===============================================================
``clk``            1          ``core_clk``
``rst_n``          1          core reset, synchronous, from the top's synchronizer
``in_load``        1          the lane takes the block in this cycle
``in_state``       128        block plus key, in the tower basis
``in_key``         128        cipher key, in the tower basis
``in_tag``         16         job tag, carried along
``done_valid``     1          a result leaves in this cycle
``done_state``     128        result, in the tower basis
``done_tag``       16         job tag of the result
``scan_en``        1          scan shift enable, also the clock gates' test enable
``scan_in``        6          the lane's scan chains
``scan_out``       6          the lane's scan chains (tied low in the RTL)
=================  =========  ===============================================================

Port budgets
------------

A boundary stage is split at the lane pin. Both sides count from the mean clock arrival at the
registers, because the top's tree reaches each lane's clock pin early by the lane's own insertion
delay (section Two-lane clock below). The top takes 450 ps of an input stage and 420 ps of an
output stage, and the lane the rest.

======================================  =========  =========
Term (ps, SS)                           Input      Output
======================================  =========  =========
top register clock to output            71
key addition and basis change           150
output select and basis change back                185
wire of up to 40 um and a buffer        80         80
top register off the mean, at most      30         30
setup at the top register                          25
OCV, 5%                                 19         15
estimate at the top                     350        335
top budget (SDC delay at the lane pin)  450        420
lane share: 709 - budget - 21           238        268
======================================  =========  =========

The lane's share covers its input buffer and the entry register's setup, or the stage
register's clock to output and the output buffer. At the first lane layout (run lane-signoff1)
the inputs kept 55 to 87 ps inside the lane, ``in_load`` 32.9 ps, because the entry register's
clock gates sample it about 90 ps before the registers, and the results kept 52 to 97 ps. The
project's flat timing check over both levels judges every boundary path as built.

The lane's 5% OCV is counted once, in its timing views. They are written from the routed lane
under its own constraints, so every clock-to-output arc and every input check of a view already
carries the lane's derates on its cells and wires. The top's constraints therefore take the lane
models at 1.0 and derate only the top's own cells, wires and SRAMs, and the chip must read the views
the same way. Flat over both levels there is no lane model, and the lane's cells take the top's 5%.
Both ways agree within 2.1 ps at every data pin of both lanes at SS and FF (run ocv-once), where
the views had been up to 19 ps pessimistic on the outputs while the top derated them again.

Lane layout
-----------

The lane is 52.272 um x 114.480 um, on the top's 0.432 um x 2.16 um macro grid, sized at 62% of
its synthesized area with flops counted as scan flops (67.1% once placed). All 433 signal pins
sit on the east edge on M4, from y = 29.6 um to 84.9 um, each byte of ``in_state``, ``in_key``
and ``done_state`` side by side, the controls and ``clk`` in the middle and the scan ports at the
ends. The top places lane 0 as it is and lane 1 mirrored about the y axis, so that both pin edges
face the keystream channel between them.

The lane routes its signals and its tree on M2 to M5. M6 holds only its supply straps (0.288 um
wide, a pair every 5.4 um), which are its supply pins, and its abstract blocks M1 to M5 alone. The
top therefore routes its own signals across both lanes, west to east on M6 between the lanes'
straps and north to south on M7 between its own. With the lanes on M6 as well, the pair was a
wall across the logic band (design review, row TL-6).

Two-lane clock
--------------

The lane's tree runs from its ``clk`` pin on M4 and M5. Its mean insertion is 186.7 ps at SS,
138.9 ps at TT and 112.7 ps at FF in the lane's own report (run lane5), which counts the boundary
driver at the clock port, and 25 ps of spread at its registers. Flat in the top, with the top's
tree driving the pin, lane 0's registers sit 160 ps after its clock pin at SS (run top2-route2).
The top's tree reaches each lane's clock pin earlier than its own leaves by the insertion that the
lane's timing view gives, so that the registers of both levels and the SRAM clock pins share one
mean, within the 60 ps skew and under the 380 ps insertion limit at SS.

The tree over both levels is budgeted at SS without OCV, from the clock pin at the northeast corner.

===============================================================  ==========  ==========
Part                                                             Delay (ps)  Arrival
===============================================================  ==========  ==========
clock pin and root buffer                                        30          30
trunk on M6 and M7 under the double-width rule, three levels     130         160
branch into a region, one level                                  60          220
clock gate, standing among its registers                         45          265
leaf buffer and net                                              55          320
mean at the registers and SRAM clock pins of both levels                     320
latest sink, 30 ps after the mean (limit 380)                                350
===============================================================  ==========  ==========

A lane takes the place of the gate and leaf levels. Its own tree delays the clock by about 160 ps
at SS from its pin to its registers, so the top feeds each lane pin at about 160 ps, from a trunk
net through a chain of strong buffers. A clock gate drives at most about 64 registers, one gate
for each byte or field group in the RTL, because a gate whose registers spread over 100 um or more
needs a subtree of its own. Such a gate then stands 90 to 150 ps ahead of its registers, its enable
loses that time, and its deep branches come out latest once routed (the two-lane top's first
layouts). The 60 ps of skew leave 30 ps either side of the mean, which the port registers must
keep within 35.5 ps.

Two-lane power and scan
-----------------------

The sheet's 3% static IR budget a rail is shared between the levels, since their drops add:
2.0% at the top, from its M7 supply pins to its cells and to the lanes' M6 pins, and 1.0% in a
lane, from its M6 pins to its cells. The top's M7 straps cross the lanes' M6 straps and feed them
through vias at every crossing. At the first lane layout the lane's own drop was 0.50% on VDD and
0.49% on VSS with every data net switching in half the cycles and no clock gate closed (33.9 mW,
run lane1).

Each lane has six scan chains of 575 or 576 flops on its own scan ports. The RTL wires the
block's chains 1 to 6 through lane 0 and 7 to 12 through lane 1, so a lane chain is a whole
block chain. Chain 0 holds the ``reg_clk`` domain and chains 13 to 31 the top's own core flops
(665 or 666 each on the frozen netlist), so the block keeps at most 32 chains of at most 700 flops.

Two-lane size
-------------

Trial synthesis of each level (runs lane1 and top2-place1) and the frozen netlists (runs lane5 and
top2-route2) gave these counts against the plan.

===================================  ==========  ==========  ==========  ==========  ==========
Level                                trial       flops       frozen      flops       plan cells
===================================  ==========  ==========  ==========  ==========  ==========
``ime_aes_lane``, each copy          22,218      3,453       22,218      3,453       22,000
``iowaite_ime_2lane`` without lanes  72,456      12,412      74,398      12,716      72,000
whole block                          116,892     19,318      119,034     19,622      116,000
===================================  ==========  ==========  ==========  ==========  ==========

The top grew with the third fill slot of each metadata cache and the deeper write queues (design
review, rows TL-7 and the line-rate fixes). The outline was fixed at the freeze: a die of
182.304 um x 291.600 um (1.5995 times taller than wide) around a core of 177.984 um x 287.280 um,
which the frozen netlists fill to 63.7% (the top's cells counted as scan flops, 11,382 um2, both
lanes' synthesized cells, 2 x 3,489 um2, and the SRAMs, 14,224 um2).

The closure's RTL changes (the split clock gates, the lookup's registered result, the deeper beat
queue and the direct metadata fills) bring the top to 75,882 cells and 11,597 um2 counted as scan
flops. The freeze's core would then be filled to 64.15%, outside the band, and the 63% rule would
give a die of about 54,100 um2, over the area goal of 53,810 um2. The top therefore takes the largest
die that the goal allows on the placement grid: 183.168 um x 293.760 um (53,807 um2, 1.604 times
taller than wide) around a core of 178.848 um x 289.440 um, filled to 63.4%.

Verification
============

The testbench is self-checking and written from the interface specification alone. It drives
both sides with models of the front end and of the scheduler and its memory, and checks each
response and the memory image against a reference model. Every run ends with a flush and a
check of the whole memory image.

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - Run
     - Traffic
     - Result
   * - ``+test=workload``
     - Sustained read and write mix with out-of-order returns and a sequential stream larger
       than both caches, then reads alone at the credit limit, and a sequential read stream over
       metadata that is not cached, which must stay within 15% of the lane rate.
     - ``FIGURE line_cycles``, full-load activity
   * - ``+test=load30``
     - The same mix at 30% of the full rate of the lanes built (the ID register gives the
       count).
     - 30% activity
   * - ``+test=idle``
     - Clocks running, no traffic after setup.
     - idle activity
   * - ``+test=release``
     - Reads with cache hits and nothing older pending, alone, in bursts of four and after a
       write of the same line.
     - ``FIGURE release_cycles``
   * - ``+test=hazard``
     - Reads, writes and partial writes to one line at every cycle offset, drains under
       command back-pressure, two key IDs on one line, a read between two writes of one line
       while the command port is held, more reads of one line than there are slots behind a
       partial write, a merge read that waits while reads take every other front-end slot, the
       credit and two-key cases of the protocol models, writes inside and outside the merging
       window, and a write behind an older waiting read of its line on every write line.
     - responses, memory image, line writes east
   * - ``+test=miss``
     - Misses, fills, prefetches and evictions with pending updates, a 4 KB stride, sequential
       writes across two metadata lines, a flush mid-run, the counter warning and saturation,
       back-to-back lookups of neighbouring lines, many lookups parked on slow fills, four lines
       on one MAC-cache set, and two fills that share the one unpinned way of a MAC-cache set.
     - no poison on read back, counters never reused
   * - ``+test=tamper``
     - Altered ciphertext, tags and counters in the memory image, then rewritten lines.
     - poison and error counts
   * - ``+test=keys``
     - Key programming, key changes against ``key_busy``, invalid key IDs, the register map.
     - register values, poison
   * - ``+test=reset``
     - Each reset alone and both together at minimum length, mid-traffic, and in each cycle of
       a register transfer; flush, core reset, the same keys again and the old data read back.
     - port states, first transfer after release
   * - ``+test=short``
     - The scheduler at its shortest return and below it, with partial writes, and a write
       buffer full of partial lines.
     - correct data, late release only

Sign-off also puts each serious functional case of the design review back into the RTL, one
small patch at a time (``tests/faults``), and the run named for it must then fail.

Scripts in the project cover what sign-off does not measure: a scan shift through each
chain, a four-state simulation in which no control output is unknown after reset, utilization,
insertion delay, skew, the clock-gated share, the SLVT share, the three power figures and the
clock-pin slew.

Protocol models
===============

The ordering and replay rules are the main job of the control units, so they were checked in
two Murphi models. ``make model`` builds and runs both with Rumur, outside CI. Each model runs
at a small size at which requests still collide, and each counterexample became a rule of this
specification and a bench sequence that the design review names (rows M-1 to M-10). M-6 has
none, because its outcome is left free. The model README gives the sizes, the runs and what
each model leaves out.

The message model was written before the control logic. It follows the messages between the
front end, the block and the scheduler one transaction step at a time, and a message that a
state does not expect is an error. Reads, full writes and partial writes, with two key IDs,
go to two data lines that share one counter line and one tag line. The block has three
write-buffer lines, two reorder slots and the merge slot, a counter cache and a tag cache of
one line each, and one credit. The scheduler holds up to three commands and keeps the order of
commands to one address. The model checks ownership of the merge slot and of arriving data,
read data against a reference memory, response order, counter reuse, the credit count,
deadlock and progress. It leaves out cycle timing, the two beats of a line, saturation and the
lost-write mark, resets and the FLUSH register.

The pipeline model was first written from the plan, with a miss table and ordered replays,
and found M-7 to M-9. It now follows the RTL cycle by cycle: the job table with its states,
the candidate chosen a cycle ahead, the two-cycle hold of a set after a drain's probe, the
wake-up after a fill, and in each cache three fill slots with victim choice, write-back,
copy and protection, the port reservations, and in the tag cache the pins, the pin refusal
and the tag update. One set of two ways holds three metadata lines, four data lines map to
them, and the table has three entries (two in some runs). The write buffer around the lookup keeps its drain
order, write contexts and intake rules, and the scheduler and the lanes may answer at any
cycle, or at fixed times for the progress runs that must see livelocks. The model checks
counter uniqueness, the counter and tag that reads take, that no way with a pending tag update
is evicted, the order of updates of one line, deadlock and progress. It leaves out keys, byte
values, the merge itself, the lanes and reorder buffer, credits, saturation, prefetch, the
flush walker, resets and the hold of probes for a waiting port (review row TL-9). Three fills of a
cache at once are checked at fixed timing only (run model3).

The message model passes in three runs at three or four requests. The pipeline model passes in
twelve runs of two to five requests, six of them with the progress check. Each rule is also
removed on purpose in one of 23 further runs, and each trips its check. ``make model`` takes
about twenty minutes with the compiles, and longer on a loaded machine.

The models added these rules, described under Ordering rules and in the interface
specification. M-7 to M-9 are the plan-level forms, which the RTL keeps in other forms (see
Ordering rules, Metadata).

=====  ==================================================================================
Id     Rule
=====  ==================================================================================
M-1    A write line of an address starts its drain only after every older read of that
       address has sent its command.
M-2    A line starts its drain only after every older line of its address has finished.
M-3    A new line closes every older open line of its address.
M-4    The merge read has a write-buffer line of its own.
M-5    A credit comes back when a line is taken in, not when it is released.
M-6    Two partial writes that together cover a never-written line read back as the data
       if they merge and as poison if not. The interface specification gives the window
       in which they merge.
M-7    A counter entry is forwarded from the value stage to a data read of the same way.
M-8    A new lookup enters the pipeline only while the miss table has a free entry, and
       replays go first.
M-9    A replayed lookup is the oldest of its line and never waits for the others.
M-10   A fill command of a metadata cache waits while a write-back of that cache is not yet
       granted.
=====  ==================================================================================

The models also settled two points that the plan left open. A victim way must keep its old data
until its fill returns. The RTL chooses a victim only while no probe or update of its set is on
its way through the cache, and no probe hits a way that is being filled. A merge read that fails is not
retried, because a never-written line can never verify.

The RTL keeps M-3 and M-10 as stated and M-1, M-2, M-7 and M-8 in other forms, which the
pipeline model checks as built, and has no counterpart of M-9. Its progress is checked only at
the model's sizes and timings, and M-9 stays open in the design review for that reason.

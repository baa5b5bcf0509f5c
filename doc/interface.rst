=====================================
iowaite-ime interface specification
=====================================

iowaite-ime takes memory requests from the front end on its west side and passes them to the
DRAM scheduler on its east side. Writes are posted. They are encrypted and tagged on their way
east and produce no response. Reads are answered on the west side in request order, decrypted
and checked, or poisoned. Software reaches the keys, configuration and status through a register
port on the south side, in a separate clock domain.

This document states what is seen at the ports and registers, fully enough to build a testbench
and a reference model from it.

Conventions
===========

The ``fe_`` and ``sched_`` ports are sampled and driven on the rising edge of ``core_clk``. The
``reg_`` ports belong to ``reg_clk``. All west and east ports are registered at the block edge.

On a valid/ready pair a transfer takes place in each cycle in which both are high. The sender
holds valid and the payload stable until that cycle. A write and its data beats travel on
separate valid/ready pairs, and no sender waits for one of them to be accepted before it offers
the other. The receiver may take them in either order. The two valid-only outputs
(``fe_rsp`` and ``sched_rdata``) have no back-pressure, and their receivers take each beat.

A line is 64 bytes and is addressed by its 40-bit line address A (byte address A x 64). It moves
as two 256-bit beats. Beat 0 carries line bits [255:0] (bytes 0 to 31) and beat 1 carries bits
[511:256]. Byte j of a beat is bits [8j+7:8j].

Clock, reset and test ports
===========================

==============  ===  =====  ========================================================
Port            Dir  Width  Description
==============  ===  =====  ========================================================
``core_clk``    in   1      Core clock, 709 ps
``core_rst_n``  in   1      Core reset, active low, shared with front end and scheduler
``reg_clk``     in   1      Register clock, 10 ns, asynchronous to ``core_clk``
``reg_rst_n``   in   1      Register-side reset, active low
``scan_en``     in   1      Scan shift enable, 0 in functional mode
``test_mode``   in   1      Test mode, 0 in functional mode
``scan_in``     in   32     Scan chain inputs
``scan_out``    out  32     Scan chain outputs, used in shift mode only
==============  ===  =====  ========================================================

Cryptography
============

AES values are 128 bits with FIPS-197 byte 0 in bits [127:120]. The FIPS-197 plaintext
00112233445566778899aabbccddeeff is therefore 128'h00112233_44556677_8899aabb_ccddeeff.

Each key ID k holds an encryption key Kenc, a MAC key Kmac and the powers H^1 to H^8 of a hash
key H. Software writes all ten values. The block neither computes nor checks the powers.

A line at address A written with counter C uses five AES blocks, i = 0 to 4::

   block(A, C, i) = {A[39:0], C[31:0], 53'd0, i[2:0]}

   ks[128i+127:128i] = AES128(Kenc, block(A, C, i))      i = 0..3
   ciphertext        = plaintext ^ ks[511:0]
   pad               = AES128(Kmac, block(A, C, 4))[31:0]

Beat b of the line therefore uses ks[256b+255:256b]. The ciphertext words are
c[j] = ciphertext[32j+31:32j] for j = 0 to 15, and the tag is::

   hash = c[0]*H^16 + c[1]*H^15 + ... + c[15]*H^1
   tag  = hash ^ pad

Sums and products are in GF(2^32). Bit k of a word is the coefficient of x^k, and products are
reduced by the irreducible polynomial p(x) = x^32 + x^7 + x^3 + x^2 + 1, so x^32 reduces to
32'h0000_008D. For example, 32'h8000_0000 * 32'h0000_0002 = 32'h0000_008D. The same hash, beat
by beat, is::

   S[b] = c[8b]*H^8 + c[8b+1]*H^7 + ... + c[8b+7]*H^1
   hash = S[0]*H^8 + S[1]

A read passes its check when the tag computed from the returned ciphertext equals the stored
tag. A reference model computes both tags, and a chance match (one in 2^32) is then predicted
by the model instead of assumed away.

Example
-------

The example uses Kenc = 128'h00010203_04050607_08090a0b_0c0d0e0f,
Kmac = 128'h0f0e0d0c_0b0a0908_07060504_03020100 and H = 32'h1234_5678, with line address
A = 40'h12_3456_789a, counter C = 1 and plaintext byte j equal to j. Values are in hex, most
significant bit first::

   block(A, C, 0)  123456789a0000000100000000000000
   AES, i = 0..3   94e6dae38c84d24c0bc06c0a185910af  888d4f7a04d231183e64b00066430b83
                   78929cabae06369c09c8e01d373ca944  1814f2129ee447852d1f6c145572dcfb
   AES, i = 4      997baf68976d47144b0a497eb52e4239
   plaintext b0    1f1e1d1c1b1a191817161514131211100f0e0d0c0b0a09080706050403020100
   plaintext b1    3f3e3d3c3b3a393837363534333231302f2e2d2c2b2a29282726252423222120
   ciphertext b0   979352661fc828002972a51475511a939be8d7ef878edb440cc6690e1b5b11af
   ciphertext b1   272acf2ea5de7ebd1a2959206640edcb57bcb187852c1fb42eeec539141e8864
   H^1..H^4        12345678 9e22a490 74d44043 a0b66703
   H^5..H^8        92dd591e 71fb00a7 443a6e2b 6034e2cc
   hash, pad, tag  e51775e3 b52e4239 503937da

Front-end interface
===================

==================  ===  =====  ====================================================
Port                Dir  Width  Description
==================  ===  =====  ====================================================
``fe_req_valid``    in   1      Request valid
``fe_req_ready``    out  1      Request ready
``fe_req_write``    in   1      1 for a write, 0 for a read
``fe_req_addr``     in   40     Line address
``fe_req_key``      in   6      Key ID
``fe_req_id``       in   12     Transaction ID, returned with a read response
``fe_wdata_valid``  in   1      Write beat valid
``fe_wdata_ready``  out  1      Write beat ready
``fe_wdata``        in   256    Write beat
``fe_wdata_strb``   in   32     Byte enables, bit j covers byte j of the beat
``fe_wdata_last``   in   1      High on the second beat of a write
``fe_rsp_valid``    out  1      Response beat valid
``fe_rsp_data``     out  256    Response beat
``fe_rsp_id``       out  12     ID of the read
``fe_rsp_poison``   out  1      Response is poisoned
``fe_rsp_last``     out  1      High on the second beat
==================  ===  =====  ====================================================

Each write request has two beats on ``fe_wdata``, beat 0 with ``fe_wdata_last`` low and then beat
1 with it high. Beats follow the order of the write requests and may be offered before, with or
after their request. The block counts the beats itself and does not read ``fe_wdata_last``. A
byte is written only where its strobe is set. The block does not interpret ``fe_req_id``, and IDs
may repeat.

A read is answered with two beats on consecutive cycles, beat 0 and then beat 1 with
``fe_rsp_last`` high. Both carry the read's ID and the same poison bit. Responses come in the
order of the read requests, poisoned ones included.

A poisoned response has ``fe_rsp_data`` all zeros and ``fe_rsp_poison`` high on both beats. A
read is poisoned when:

- its key ID is not valid in the cycle the request is accepted (no command goes east for it),
- its counter holds the lost-write mark (see Memory image), or
- its check fails.

A write whose key ID is not valid when the request is accepted is still accepted with its two
beats, and is then dropped. ERR_KEY counts each request refused for its key ID, read or write.
ERR_MAC counts failed checks of front-end reads.

Scheduler interface
===================

======================  ===  =====  ================================================
Port                    Dir  Width  Description
======================  ===  =====  ================================================
``sched_cmd_valid``     out  1      Command valid
``sched_cmd_ready``     in   1      Command ready
``sched_cmd_write``     out  1      1 for a write, 0 for a read
``sched_cmd_addr``      out  40     Line address, of a data or a metadata line
``sched_cmd_id``        out  8      Read ID, ignored on writes
``sched_wdata_valid``   out  1      Write beat valid
``sched_wdata_ready``   in   1      Write beat ready
``sched_wdata``         out  256    Write beat
``sched_wdata_last``    out  1      High on the second beat of a write
``sched_rdata_valid``   in   1      Read beat valid
``sched_rdata``         in   256    Read beat
``sched_rdata_id``      in   8      ID of the read command
``sched_rdata_last``    in   1      High on the second beat
``sched_rdata_credit``  out  1      One-cycle pulse returns one line credit
======================  ===  =====  ================================================

Read commands carry one of these IDs:

==========  ===============================================
ID          Read
==========  ===============================================
0 to 50     Front-end read, by reorder-buffer slot
63          Merge read of a partial write line
64 to 66    Counter-cache fill
68 to 70    MAC-cache fill
==========  ===============================================

IDs 51 to 62, 67 and 71 and above are not used, and no two reads in flight carry the same ID. The
ID of a write command carries no information and the scheduler ignores it. Each write command
has two beats on ``sched_wdata``, beat 0 and then beat 1 with ``sched_wdata_last`` high, in
command order. The block may offer them before, with or after the command, and the scheduler
pairs them in order.

The scheduler returns a line as two beats on consecutive cycles, beat 0 and then beat 1 with
``sched_rdata_last`` high, both with the command's ID. Lines may return in any order relative to
their commands.

Credits
-------

Read data flows on credits. After a core reset the scheduler holds none. The block then pulses
``sched_rdata_credit`` four times, one cycle a credit, and afterwards once for each line it has
taken in. A line counts as taken in once both beats are stored in the block, whether it is then
released at once or waits for older reads, so a credit never waits for a release. The scheduler
starts a line only while it holds a credit and spends the credit at the line's first beat. Data
and metadata lines alike need a credit, and the scheduler holds at most four.

Shortest return and order
-------------------------

The first beat of a read comes no earlier than 24 cycles after the cycle in which its command was
accepted. A testbench scheduler may return faster to test the block, which then still returns
correct data, only later.

The scheduler serves commands to one line address in the order it accepted them. A read
returns what the last write command to that address accepted before it wrote. Commands to
different addresses may be served in any order.

Memory image
============

The memory behind the scheduler holds, for each line address A:

- the data line at A, holding the 512-bit ciphertext,
- the counter of line A, in word A[3:0] of the metadata line CTR_BASE + A[39:4],
- the tag of line A, in word A[3:0] of the metadata line MAC_BASE + A[39:4].

Word w of a metadata line is bits [32w+31:32w]. The additions are 40-bit line-address additions
that wrap. Metadata lines are stored in the clear, and protecting them is outside the block.
Software places the two metadata regions so that they overlap neither each other nor data in
use.

Fresh memory is all zeros, and counter 0 means that the line has not been written. A read of
such a line fails its check and is poisoned, as intended.

Counters
--------

When a write line drains it reads the counter C of its address:

=================================  ===================================================
Counter found                      Result
=================================  ===================================================
below 32'hFFFF_FFFE                The line is written with C + 1, and C + 1 is stored.
                                   STATUS.ctr_warn is set when C + 1 has bit 31 set.
32'hFFFF_FFFE                      The write is refused and nothing is sent east. The
                                   counter becomes 32'hFFFF_FFFF, the lost-write mark,
                                   and ERR_SATURATED counts it.
32'hFFFF_FFFF                      Refused and counted, the counter does not change.
=================================  ===================================================

ERR_SATURATED counts refused lines, and writes that merged into one line count once. A refused
line counts in no other error counter.

A read that finds the lost-write mark is poisoned and counts in no error counter. Its DRAM read
may or may not be issued.

Each write command east to a data line carries the next counter. The n-th write command to line
A since fresh memory, or since a preset C0 in the memory image, is encrypted with C0 + n. A drain
that merged several requests is one command and counts once. No (A, C) pair is used for two
write commands.

Metadata traffic
----------------

The counter and MAC caches fetch a metadata line with one read command (ID 64 to 70), and write
a dirty line back with one whole-line write command. Dirty lines are written back on eviction
and when a flush runs, and at no other time. The block may prefetch metadata lines that no
request has needed yet. A prefetch may read up to three lines past the last line of a region;
such lines are never written.

Ordering outcomes
=================

A read returns the value left by the last write to its line that came before it in request
order, merged byte by byte by the strobes of all such writes, provided the key IDs match. The
cases where requests meet on one line or one resource are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Case
     - Outcome
   * - Read after write
     - The read sees the write. It is held until the write's line has been sent east and its
       counter and tag are in the caches.
   * - Write after read
     - The read returns the old value, because it took its counter and expected hash at its
       lookup. Its command also goes east before the write's.
   * - Write after write
     - The memory holds both, applied in request order, byte by byte by strobe.
   * - Merge
     - A write merges into a buffered line only if the address and key ID both match and the
       line is still open. A line closes when its drain starts, when a read of its address
       arrives, or when a later write of its address takes a new line. A read therefore never
       sees a write that came after it, and a write never lands in a line older than the newest
       line of its address. When two writes must merge, and when they must not, is given under
       Merging below.
   * - Partial line
     - A line whose byte mask is not all ones at drain first issues a merge read (ID 63) under
       the old counter, fills its missing bytes from the verified old line and drains as a full
       line. If the merge read fails its check, the line is written with its tag inverted
       (tag ^ 32'hFFFF_FFFF), its missing bytes are unspecified, later reads of it are
       poisoned, and ERR_MERGE counts it. A partial write to a line that has not been written
       before therefore leaves a poisoned line.
   * - Partial writes that cover a line
     - Two or more partial writes under one key, with no read between them, whose strobes
       together cover a line that holds no valid data for that key (never written, poisoned,
       or last written under another key). If they merge (see Merging), the line is full,
       drains without a merge read, and later reads return the data. If the second write is
       accepted after the write command that carries the first has been accepted east, both
       merge reads fail, ERR_MERGE counts two and the line is poisoned. Partial writes that do
       not cover such a line leave it poisoned whether they merge or not, and ERR_MERGE counts
       one for each write command they take east.
   * - Two key IDs on one line
     - The line is encrypted under the key of its latest write. A read with another key ID
       fails its check and is poisoned. A write with key k2 does not merge into a line buffered
       under k1. A partial write under k2 to a line last written under k1 fails its merge read,
       so the line becomes poisoned for both keys.
   * - Key change
     - Software changes a key only while STATUS.key_busy is 0 for that key ID (see Key
       programming). Requests accepted while the key is not valid are refused as above. If
       the key is changed while requests for it are in flight, their data and checks are
       undefined, and other key IDs are not affected.
   * - Counter saturation
     - As in Counters above.
   * - Metadata fills and evictions
     - Not visible, except in timing and in the metadata commands east.
   * - Credits
     - The block grants no more than four credits beyond the lines it has taken in, and returns
       the credit of a line once it has taken the line in, before its release.
   * - Shortest return
     - A line that returns earlier than the scheduler promises is handled correctly and only
       released later.

Merging
-------

A write W2 is merged into the line that holds an earlier write W1 when all of these hold:

- W2 directly follows W1 in request order, with no other request accepted between them,
- both have the same line address and key ID, and the key ID is valid when each is accepted,
- W2 is accepted on ``fe_req`` no later than the cycle in which W1's second beat is accepted
  on ``fe_wdata``.

The two writes then leave as one write command east under one new counter, or are refused as one
line when the counter is saturated (see Counters). The line holds W1's bytes overwritten by the
bytes that W2 enables, and a merge read runs only if the two together leave bytes unwritten.
The rule applies along a chain, so W1, W2 and W3 leave as one command when W2 meets it with W1
and W3 meets it with W2. A request refused for its key ID closes no line and does not count as a
request between two writes.

The window comes from the write buffer. W1's line stays open while its beats are written, and
its drain starts three cycles after W1's second beat at the earliest, when the drain engine is
idle. A request looks up the lines in one cycle and acts in the next, and the drain engine looks
up only in cycles without a request lookup, so a request accepted in the cycle of that beat still
acts before the drain starts. A front end that wants two writes merged holds back the first
write's second beat until it has offered the second request.

A write never merges into the line of an earlier write W1 of its address when a read of that
address, or a write of that address under another key ID, was accepted between them, or when it
is accepted after the write command that carries W1 has been accepted east. Lines of one address
drain in order, so with no older write of the address pending that command is the first write
command to the address after W1.

For example, a partial write of bytes 0 to 31 of a never-written line A is followed at once by a
partial write of bytes 32 to 63 of A with the same key, and the first write's second beat is
accepted in the same cycle as the second request. The two leave as one full line, no merge read
runs and a read of A returns the data. If the second write is accepted only
after the first write's command has gone east, each write fails its merge read, ERR_MERGE counts
two and a read of A is poisoned.

Free outcomes
-------------

The following are left free, and a testbench accepts any of them:

- whether two writes to one line merge when neither rule under Merging decides it, which
  changes the number of write commands east and the counter, and for partial writes to a line
  without valid data for their key, ERR_MERGE and whether the line reads back as data,
- the order of commands to different line addresses, and where metadata commands fall among
  data commands,
- the timing of credit pulses after a line is taken in, and of write beats relative to their
  command,
- which of its three fill IDs a cache uses, and which metadata lines are prefetched,
- whether a read of a line with the lost-write mark issues its DRAM read, and whether a refused
  partial line issues its merge read,
- whether a register write in flight at a core reset takes effect.

Register port
=============

=============  ===  =====  ===================================================
Port           Dir  Width  Description
=============  ===  =====  ===================================================
``reg_req``    in   1      Request, four-phase
``reg_ack``    out  1      Acknowledge
``reg_write``  in   1      1 for a write, 0 for a read
``reg_addr``   in   16     Byte address
``reg_wdata``  in   32     Write data
``reg_rdata``  out  32     Read data, valid while ``reg_ack`` is high
=============  ===  =====  ===================================================

The requester sets ``reg_write``, ``reg_addr`` and ``reg_wdata``, raises ``reg_req`` and holds
all of them until ``reg_ack`` rises. It then drops ``reg_req``, the block drops ``reg_ack``, and
the next transfer may start once ``reg_ack`` is low. Addresses are multiples of 4. An address
with either low bit set, and any address not in the map, reads 0 and ignores writes.

The access itself is made in the core domain. A transfer normally takes 8 to 12 reg_clk cycles,
counted from the first reg_clk edge that samples ``reg_req`` high to the first that samples
``reg_ack`` low again, with ``reg_req`` dropped after the edge that samples ``reg_ack`` high.
A key word write is a read-modify-write of its key macro, and it waits for as long as pipeline
reads occupy that macro in every cycle. ``reg_rdata`` reads 0 whenever ``reg_ack`` is low, and
also while it is high for a write or an aborted transfer. The one exception is a register reset,
where ``reg_ack`` falls at once and ``reg_rdata`` may keep its value until the first ``reg_clk``
edge of the reset.

Register map
------------

====================  ==================  =========  =======  ==================================
Address               Name                Access     Reset    Contents
====================  ==================  =========  =======  ==================================
0x0000                ID                  RO         const    32'h494D_4500 with LANES in [3:0]
0x0004                CTRL                RW         0        [0] FLUSH
0x0008                STATUS              RO, W1C    0x1      see below
0x000C                ERR_SATURATED       RO, WC     0        [15:0] refused write lines
0x0010                ERR_MAC             RO, WC     0        [15:0] failed front-end checks
0x0014                ERR_MERGE           RO, WC     0        [15:0] failed merge reads
0x0018                ERR_KEY             RO, WC     0        [15:0] requests with invalid key ID
0x001C                ERR_REG             RO, WC     0        [15:0] transfers cut by reg reset
0x0020                CTR_BASE_LO         RW         0        counter region, line address [31:0]
0x0024                CTR_BASE_HI         RW         0        [7:0] line address [39:32]
0x0028                MAC_BASE_LO         RW         0        tag region, line address [31:0]
0x002C                MAC_BASE_HI         RW         0        [7:0] line address [39:32]
0x0030                KEY_SELECT          RW         0        [5:0] key ID
0x0034                KEY_VALID_LO        RO         0        valid bits of key IDs 31 to 0
0x0038                KEY_VALID_HI        RO         0        valid bits of key IDs 63 to 32
0x003C                KEY_CMD             WO         \-       1 sets, 2 clears valid[KEY_SELECT]
0x0100 to 0x010C      KEY_ENC0 to 3       WO         \-       Kenc, word 0 most significant
0x0110 to 0x011C      KEY_MAC0 to 3       WO         \-       Kmac, word 0 most significant
0x0120 to 0x013C      HPOW1 to 8          WO         \-       H^1 to H^8
====================  ==================  =========  =======  ==================================

Bits not listed read 0. Write-only registers read 0. WC means that any write clears the register, whatever its data. The five
error counters are 16 bits wide and stop at 16'hFFFF. An event in the same cycle as the clearing
write counts after the clear, so the counter then reads 1. The hardened block has one lane and
its ID reads 32'h494D_4501 (32'h494D_4502 at two lanes).

Writing 1 to CTRL.FLUSH starts a flush, which writes back all dirty metadata lines. FLUSH reads
1 while the flush runs and 0 once all its write-back commands have been accepted east.
Writing 0, or writing 1 during a flush, has no effect. Lines made dirty by writes accepted
during a flush may stay dirty. A complete flush starts from an idle block.

=====  =============  ==============================================================
Bit    STATUS field   Meaning
=====  =============  ==============================================================
0      idle           No request in flight, the write buffer empty and no metadata
                      command outstanding. Dirty metadata may remain.
1      flush_busy     A flush is running (the same as CTRL.FLUSH).
2      key_busy       A request with key ID KEY_SELECT is in flight.
3      ctr_warn       Sticky. Set when a write uses a counter with bit 31 set.
                      Writing 1 to bit 3 clears it. If a write line sets it in
                      the cycle of the clear, the bit stays set.
31     reg_abort      Sticky. A transfer was ended by a core reset. Kept on the
                      reg_clk side and cleared when STATUS is read. The
                      read that clears it returns it as 1.
=====  =============  ==============================================================

A request is in flight from its acceptance until the block is done with it. A read is done with
its last response beat. A write is done when its line has been sent east with its counter and
tag in the caches, or when it has been dropped. STATUS reads 32'h0000_0001 after reset with no
traffic. The base registers are read at each lookup. Software sets them once after reset,
before it makes any key valid.

Key programming
---------------

Key words are written into the key store at the key ID in KEY_SELECT by read-modify-write and
read back as 0. Word n of Kenc is Kenc[127-32n:96-32n], and Kmac follows the same order. The
FIPS-197 key 000102030405060708090a0b0c0d0e0f is written as 32'h0001_0203 to KEY_ENC0 and
32'h0c0d_0e0f to KEY_ENC3. HPOWn holds H^n.

Writing any key word clears valid[KEY_SELECT], so a half-written key is never used. KEY_CMD = 1
sets the bit again and KEY_CMD = 2 clears it. Only these exact 32-bit values act, and any other
value (3, or 32'h0000_0101) is ignored. A reset clears the valid bits but not the key store.
Software therefore writes all words of a key before it sets the key valid. To change the key of ID k, software:

1. writes k to KEY_SELECT,
2. stops sending requests with key ID k,
3. reads STATUS until key_busy is 0,
4. writes the four KEY_ENC words, the four KEY_MAC words and the eight HPOW words,
5. writes 1 to KEY_CMD.

Lines written under the old key then fail their checks under the new one.

Resets
======

Either reset may start in any cycle. Each is held for at least 50 ns, which is 5 reg_clk cycles
and 70 core_clk cycles. The front end, the scheduler and the register requester are reset with
the block. ``fe_req_valid``, ``fe_wdata_valid`` and ``sched_rdata_valid`` are low during a
core reset and ``reg_req`` is low during a reset of the register side.

Core reset alone
----------------

``core_rst_n`` clears the whole core domain: the write buffer, the reorder buffer, the
valid and dirty bits of both caches, the key-valid bits, the configuration registers, the error
counters and the credits. Dirty metadata is lost. The outputs below are gated with the block's
synchronized reset. They fall as soon as ``core_rst_n`` falls, without waiting for a clock edge,
and stay low at least until that reset is released, two to three ``core_clk`` cycles after
``core_rst_n`` rises.

==============================================================  =====
Output                                                          Value
==============================================================  =====
``fe_req_ready``, ``fe_wdata_ready``                            0
``fe_rsp_valid``, ``sched_cmd_valid``, ``sched_wdata_valid``    0
``sched_rdata_credit``                                          0
==============================================================  =====

``fe_req_ready`` rises no later than 100 core cycles after ``core_rst_n`` rises, and the block
grants its four credits again.

The two clocks are asynchronous, so a register transfer near a core reset can end in one of two
ways. Every transfer ends with an acknowledge and never hangs, is never acknowledged with wrong
data, and never makes its access twice.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Register transfer
     - Outcome
   * - Its request reached the core before the reset, and the core finished it
     - Completes normally with valid data, even if the reset follows.
   * - Raised before the core reset and not yet finished by the core, or raised during it
       earlier than its last two ``reg_clk`` cycles (caught by the reset)
     - Completes with ``reg_rdata`` = 0 and STATUS.reg_abort set. A write so ended may or may
       not have taken effect.
   * - Request raised in about the last two ``reg_clk`` cycles of the reset
     - Aborted as above, or served normally just after the reset.
   * - Request raised at or after the first ``reg_clk`` edge after ``core_rst_n`` rises
     - Served normally.

Memory written before a core reset without a completed flush is lost, because its counters and
tags may not have reached memory. After such a reset software writes new keys. The old keys
would repeat counter values that the lost writes had already used.

Register-side reset alone
-------------------------

``reg_rst_n`` clears the reg_clk side of the handshake. ``reg_ack`` falls as soon as
``reg_rst_n`` falls and stays 0 until the synchronized reset is released. The core domain keeps
all its state. A transfer that the core had already taken up when it saw the reset is finished
on the core side, where its access may take effect, and ERR_REG counts it. A request that had
not yet crossed to the core is lost without a count. A transfer whose ``reg_ack`` had already
risen may or may not be counted. STATUS.reg_abort is cleared.

Both resets
-----------

Each domain behaves as it does for its reset alone. A transfer in flight when the two overlap is
lost and leaves no count in ERR_REG and no STATUS.reg_abort, because each reset clears the
record that the other would have left.

After any reset, the first transfer may be accepted in the first cycle in which its ready is high.

Performance
===========

Two figures are measured by the testbench:

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Figure
     - Definition
     - Limit
   * - ``line_cycles``
     - Core cycles from the 300th to the 1,500th request taken in at the west port of the
       workload run, divided by 1,200. The run has 55% reads of full lines; 70% of the requests
       walk a sequential stream of 1,280 lines and the rest fall at random on 128 other lines,
       all with counters in memory; returns come 24 to 200 cycles after their commands, in any
       order; up to 16 requests are queued at the front end. Traffic whose metadata lines miss
       at random is slower, and no rate is given for it.
     - 5.0 at LANES = 2, 10.0 at LANES = 1
   * - ``release_cycles``
     - Largest number of cycles from the last beat of a line on ``sched_rdata`` (cycle 0) to its
       first beat on ``fe_rsp``, with counter and MAC cache hits and nothing older pending.
       Measured in the release run only.
     - 8

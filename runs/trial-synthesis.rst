Trial synthesis and the choice of LANES
=======================================

The first synthesis of the full RTL, at SS with LVT cells and registers kept as written, gave
140,074 cells and 21,447 registers at LANES = 2. That is 1.7 times the hand-off sheet's 82,000
placed cells and 99% of the core scan capacity (31 chains of 700). A hierarchical run of the same
RTL split the count as follows.

=====================  =======  =====  ============
unit                   cells    flops  plan (cells)
=====================  =======  =====  ============
two AES lanes          44,218   6,206  38,000
MAC unit               18,516     722  20,000
write buffer           27,094   5,305  11,000
two metadata caches    20,734   2,386   5,000
reorder buffer          8,961   1,662   3,000
lookup, intake, east   14,509   4,150   6,000
keys and registers      2,338     603   1,500
=====================  =======  =====  ============

The control units were over their budget by about 45,000 cells, most of it in the 128-way line
match of the write buffer and in wide selects. The write buffer now matches only its 32 write
lines, read lines are tied to their reorder slots, and metadata fills park in write-buffer lines
before they are copied into the cache. That brought LANES = 2 to 116,417 cells and 18,339
registers (run place3).

About 18,000 of the cells are single inverters at flop outputs. The kit's flops have an inverted
output only, and registers are kept at their own polarity so that equivalence can pair them.

LANES = 1 gave 93,854 cells and 15,162 registers on the first RTL. The rule of the trial netlist is
to take the parameter that comes nearest 82,000 placed cells, so the block is hardened at
LANES = 1. The sustained rate is then one line every ten cycles, and the locked goal of five cycles
a line, which is stated for two lanes, stays open in signoff/pending. Both sizes stay supported
and tested.

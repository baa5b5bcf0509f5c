First routed layouts at one lane
================================

The block was taken through the clock tree, detailed routing and GDS at LANES = 1 several times
while the clock tree was built up. Figures are for core_clk, with setup at SS and hold at FF,
timed on extracted parasitics by the flow's own reports (not by sign-off).

=================================  ==============  ==============
figure                             first route     sixth run
=================================  ==============  ==============
synthesized cells, registers       92,115          91,976, 15,310
hold cells (tree, route)           8,629 + 3,697   about 2,300 each
placed cells without fill          112,516         108,262
setup WNS (SS)                     -41.2 ps        +16.5 ps
hold WNS (FF)                      -3.8 ps         +5.2 ps
router violations                  0               0
insertion at SS, min to max        276-328 ps      276-325 ps
register spread at SS              52 ps           49 ps
port registers from the mean       34.8 ps         32.1 ps
=================================  ==============  ==============

The first tree hung each SRAM clock pin on the nearest leaf net, which clocked the SRAMs about
450 ps late and took 7,800 hold buffers. Each SRAM now has its own buffer, fed from the level
whose arrival matches the register mean, and the buffer sits beside a copy of the leaf buffer
rather than at the macro pin. That removed 25 ps of spread.

About 3,500 hold buffers sat on scan links between neighbours in a chain with different leaf
latencies. The chains are now reordered by leaf latency after the tree, with delay cells only
where a link still misses hold, which cut the hold cells by about 7,600.

Not run here: sign-off's own timing, which extracts afresh and judges every mode and corner; the
shift mode is repaired only through the shared SDC, and the flow reported hold misses on the scan
input ports in shift mode (-65 ps on 16 first flops) before the reorder. Wiring checks left 8
loops on clock leaf nets after finish_route.

The landing checks on a clean clone (run ci1), on the RTL as landed, which adds one fix to the
metadata cache's port reservation, gave a routed setup WNS of -2.8 ps at SS (TNS -2.8 ps), hold
+1.6 ps at SS and +4.1 ps at FF, 0 router violations, insertion 293-342 ps at SS with a 49 ps
spread and the port registers 28.9 ps from the mean. The slack stands in signoff/pending until the
ECO stage joins the landing flow.

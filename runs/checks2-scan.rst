Scan shift through both levels
==============================

``make check2-scan-shift`` is release 1.0's scan shift simulation, which now follows a chain through a
hardened block. The top's chains 1 to 12 enter a lane copy at its ``scan_in[j]`` and leave at its
``scan_out[j]``, so the check also exports the lane's database, traces the lane's six chains, adds
each one's length and polarity to the top chain that passes it, and compiles the lane's netlist with
the top's. A random pattern is then shifted through all 32 chains at 100 MHz and compared at each
``scan_out`` after the chain's stitched length.

Run checks2f read the top as placed (``place.odb`` of 16:14, whose chains are stitched at placement)
and the routed lane (``final.odb`` of 16:00)::

   32 chains of 62 to 650 flops, 19314 in all, shifted for 1950 cycles
   CHECK levels-scan-shift PASS 0 0

The lane's chains hold 575 or 576 flops, chain 0 holds the 62 reg_clk flops, and chains 13 to 31
hold 649 or 650 of the top's core flops, so the longest chain is 650 of the 700 allowed. The run took
3 minutes 11 seconds with 3 jobs, most of it in building the simulation of 145,000 cells.

Release 1.0's ``make check-scan-shift`` on the closure layout traces the same 32 chains as before
(``chains.txt`` identical to that of run signoff3) and passes (``CHECK scan-shift PASS 0 0``).

Bad input
---------

``make scan-enable-cut-lane`` runs ``tests/cases/scan_enable_cut.tcl`` on the lane's database with
``CUT_CHAIN=1``: one flop of the lane's chain 1 loses its scan enable. Both copies carry it, and the
check fails on exactly the two top chains that pass that lane chain::

   chain 2: stitched as 576 flops (inverted 0), shifts as 453 (inverted 0)
   chain 8: stitched as 576 flops (inverted 0), shifts as 453 (inverted 0)
   CHECK levels-scan-shift FAIL 2 0

The top's routed database was not there yet. The check reads ``final.odb`` of both levels by default.

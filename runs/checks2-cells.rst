Checks over both levels: clock gating and SLVT share
====================================================

``make check2-clock-gating`` and ``make check2-vt`` are the release's own scripts, which now also take
both levels: with ``LEVELS_NETLIST`` set they link the top's netlist with the lane's netlist for each
copy from the timing views, and count every cell and flop of the flattened block, so each lane counts
twice. Run on one layout as before, they give exactly the release's figures on the closure layout of
commit 0449ef1 (96.43% of 15,778 flops gated, SLVT 15.18%), and fail on their old bad inputs with the
same lines (``CHECK clock-gating FAIL 66.67 92``, ``CHECK vt FAIL 42.86 28``).

Run checks2c read the routed lane (``final.v`` of the lane flow, 16:00) and the top as placed (its
netlist written from ``place.odb`` of 16:00 by ``make check2-estimate``). The top's figures will move
once its tree and repair buffers are in, so these are a first reading, not the grade's:

=========================  ================================  =======
Check                      Figure                            Limit
=========================  ================================  =======
clock gating               18,735 of 19,318 flops, 96.98%    >= 92%
SLVT share                 13,573 of 133,525 cells, 10.17%   <= 28%
=========================  ================================  =======

The flops left ungated are those of release 1.0's units (write buffer 172, lookup 91, caches 142)
and 39 in the keystream, the lane's return and entry valid bits among them.

Bad inputs
----------

``tests/cases/lane_netlist_bad.py`` makes a changed copy of the lane's netlist. With every lane flop
clocked straight from the clk port (3,453 flops) the gated share fell to 61.41%, and with every LVT
cell of the lane made SLVT (24,242 cells) the SLVT share rose to 46.48%::

   CHECK levels-clock-gating FAIL 61.41 92
   CHECK levels-vt FAIL 46.48 28

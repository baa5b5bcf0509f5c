Four-state reset check at two lanes
===================================

``make check2-reset-x`` runs the release's four-state reset check on the RTL of the two-lane design
file, with its define (``IME_LANES=2``) passed to the simulator. Because a define that the simulator
drops would quietly simulate the one-lane block, the check first builds a copy of the top from the same
files and reads back its lane count, and fails when it differs from the design file's.

Run checks2d on the RTL of commit ea33a24 (the lanes for two levels)::

   simulated with 2 lanes, 2 defined
   CHECK levels-reset-x PASS 0 0

``make check-reset-x`` for release 1.0 reads ``design.json`` as before and still passes
(``CHECK reset-x PASS 0 0``).

Bad input
---------

``tests/cases/reset_x_lane_valid_unreset.patch`` takes the reset off the lane's entry valid bit. At
two lanes both copies start with an unknown block in flight: the keystream's assertion that two lanes
never finish in one cycle fires, and the status read back on the register port is unknown::

   1190000: reg_rdata is X
   ERROR: tb/iowaite_ime_xcheck_tb.sv:197: unknown control outputs after reset
   CHECK levels-reset-x FAIL 5 0

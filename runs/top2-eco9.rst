The top's ECO and the one-lane trim
===================================

Two changes follow the port faults (run record "Faults at the ports"): the top's ECO mends the two
sign-off misses of run top2-signoff8, and one lane drops the two registers that only the two-lane
rate needs. The first was laid out and partly signed off. The second changes the RTL at one lane
only and was simulated and floorplanned, not laid out.

Top ECO (runs top2-route9 and top2-timing9)
-------------------------------------------

Run top2-signoff8 missed shift-mode setup by 0.8 ps on core_rst_n to u_core_sync.meta[0] and held
the port register u_sched_if.wd_take_q 35.499 ps from the mean clock arrival against 35.45 ps. Both
come from the mean arrival: sign-off takes it over both levels flat, and the flow over the top's own
registers (shift mode) or a model of the lanes' (the port registers). Sign-off's mean was 6.2 ps
later than the flow's in shift mode, and wd_take_q sat 28 ps before the flow's mean of both levels.

The functional ECO pass now gives each core port register earlier than the mean of both levels by
more than ``port_register_aim`` (25 ps) a buffer at its clock pin, of the size that brings it
nearest the mean. Four registers took a BUFx4 (wd_take_q 26.4 ps early before, 0.5 ps after). The
shift pass repairs to 25 ps instead of 10. A first run of that pass sized down eight cells of the
core reset's tree and left fe_rsp_valid 3.6 ps short at func SS, so the shift pass now sizes no
cell down and swaps no threshold; it then upsized 32 cells and added 23 buffers.

The top was laid out again at four threads from commit 145443e (RTL of 261557e, lane of
lane-signoff8):

==============================  ===============  ===============
Figure (flow, after ECO)        top2-route8      top2-route9
==============================  ===============  ===============
setup, func SS                  +10.0 ps         +10.2 ps
setup, shift SS                 +9.5 ps          +19.4 ps
hold, FF                        +10.1 ps         +10.1 ps
port registers from the mean    43.2 ps          31.0 ps
router violations               0                0
==============================  ===============  ===============

Sign-off was run on it for the layout's timing and connectivity only (run top2-timing9, ``signoff
run signoff/iowaite_ime_2lane.toml --only lock,design,structure,placement,routing,parasitics,
corners,slack,clocks,electrical,sdc,constrained,exceptions,lvs,levels``). Its verdict is FAIL
only because the pending rows of both misses had nothing left under them, and both rows are
removed:

============================  ================  ================
Item (sign-off)               top2-signoff8     top2-timing9
============================  ================  ================
setup, func SS                +6.3 ps           +7.9 ps
setup, shift SS               -0.8 ps           +9.5 ps
hold, FF                      +5.4 ps           +6.4 ps
port register from the mean   35.499 ps         32.815 ps (limit 35.45)
============================  ================  ================

The shift end is the same path (core_rst_n to u_core_sync.meta[0]); the worst port register is now
u_sched_if.wdata_valid_q. The other items run (design, LVS, structure, placement, routing,
parasitics, corners, electrical, the constraint checks and levels) pass. DRC, the function checks,
power, IR and the faults were not run on this layout, so run top2-signoff8 stays the top's last
whole sign-off, and its figures for those checks stand for the layout of top2-route8.

One lane without the hold register and the park skid
-----------------------------------------------------

The hold register behind the east write-data register (row P-5) and the park skid of the write
buffer (row P-6) mend two-lane rates. At one lane, with a line every ten cycles, they were built
too, and raised the block to 64.20% of its outline against 63 +- 1% (run one-signoff8). They are
now built at two lanes only (parameters ``EAST_HOLD`` and ``PARK_SKID``), which leaves the two-lane
logic and its register names as they were. At one lane the write stream of ``ime_write_rate_tb``
runs at 9.996 cycles a line (10.042 with the hold register), so that testbench now passes at both
sizes, the spread returns still run at 10.000, and the locked bench's workload reads 9.99 (sign-off
``--only bench``). The one-lane floorplan of this RTL fills 63.69% of the outline (run trim9, own
check utilization, PASS), inside the die of the area goal. The one-lane block has not been laid
out or signed off from it. The earlier record's note that a two-lane-only hold brought the one-lane
workload to 10.01 was made with the skid still built at one lane.

Sign-off's landing checks (lock, design, bench, mutants, coverage) pass on this RTL at both sizes,
and the two-lane netlist from synthesis is byte for byte that of commit 261557e, so the top's layout
(top2-route9) stands for it.

Not run on this RTL: the one-lane layout and either size's whole sign-off, and a search for a
testbench that catches fault tl9_probe_port_no_patience again.

Third whole sign-off of the AES lane: SIGNOFF PASS
==================================================

Run lane-signoff4 was ``signoff run signoff/ime_aes_lane.toml -j 6 --record`` on main at commit
865d5ac, on the lane layout of run lane5 (unchanged since lane-signoff2) and the grade's frozen RTL,
17 minutes. With the three fill slots of review row TL-7 the top's bench at two lanes passes its
workload run, so the lane's bench, gate simulation, coverage, mutants, power and IR drop ran for
the first time, and all passed. The pending rows of the lane were taken out before the run, since
run lane-signoff3 had found nothing failing under them. ``runs/signoff.csv`` holds the recorded
figures.

Lines from the report::

    PASS  bench        4 of 4 items passed, 734 s
            note: tested through a level above, as iowaite_ime_tb.dut.u_keystream.u_lane[1], iowaite_ime_tb.dut.u_keystream.u_lane[0]
    PASS  gatesim      2 of 2 items passed, 809 s
    PASS  power        3 of 3 items passed, 919 s
    PASS  ir           2 of 2 items passed, 962 s
    PASS  mutants      2 of 2 items passed, 1004 s
            note: survivor 98 (control): rtl/ime_aes_lane.sv:40: unit[1].u_round.rst_n stuck at 1 in 'entry_valid <= 1'b0;', in the logic of entry_valid
    PASS  drc          3 of 3 items passed, 1007 s
            note: the deck ran on 36 of the die's 72 windows; --seed draws others
    SIGNOFF PASS ime_aes_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

=============================  ==============================
figure (sign-off)              lane-signoff4
=============================  ==============================
setup slack, func SS           +38.0 ps
hold slack, FF                 +9.4 ps
insertion (mean, SS)           184.9 ps with the boundary driver
skew at the registers          25.2 ps
clock-pin slew at TT           26.2 ps
power at full two-lane load    28.3 mW (lane 0 of the workload)
static IR drop                 0.29% against the lane's 1.0%
coverage, lines and branches   100%, 100%
mutants, all and control       100%, 95% (one survivor)
router violations, DRC         0, 0 (16,393 markers of rules that stock blocks break)
=============================  ==============================

The survivor keeps the lane's entry valid flop out of reset. The flop then takes ``in_load``
during reset, which is low while the core is in reset, so it clears one cycle later anyway. Only a
block loaded in the last cycle before reset could show the difference, and no run reaches that
case; it stands as a listed weakness, argued by reading and not proved. The DRC deck ran on half
of the lane's windows, as it chose them. Every figure that rests on the typical-only SRAM views of
the top's bench is an estimate.

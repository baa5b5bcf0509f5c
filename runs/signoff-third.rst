Closure sign-off run
====================

Run signoff3 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 0449ef1, on a
build folder that started empty, with the default eight threads for the layout tools and eight
sign-off jobs. It rebuilt synthesis, the layout through the ECO, the GDS, the views and
equivalence, ran the whole sign-off with its 25 planted faults, and then the project's own
checks. The layout, views and equivalence took 10 minutes from the clean checkout, sign-off 100
minutes (20 of them the faults), and the run wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       25 of 25 items passed
   PASS  goals        3 of 3 items passed
         bench_line_cycles pass 9.99 (at most 10)
         bench_release_cycles pass 6 (at most 8)
         die_area_um2 pass 47140 (at most 47150)
   SIGNOFF PASS iowaite_ime: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   CHECK utilization PASS 63.50/1.6026 63+-1/1.60+-0.01
   CHECK clock-gating PASS 96.43 92
   CHECK vt PASS 15.18 28
   CHECK clock-tree PASS 321.9/45.6 380/60
   CHECK scan-shift PASS 0 0
   CHECK reset-x PASS 0 0

Record is not applicable in a run that renews the record. Frozen, rebuilt and levels have nothing
to judge in this flat block, and the kit has no antenna rules.

==============================  ======================  ======================
figure                          signoff1 (6afa6fe)      signoff3 (0449ef1)
==============================  ======================  ======================
verdict                         two checks failed       SIGNOFF PASS
setup slack, func SS            +34.9 ps                +24.4 ps
setup slack, shift SS           +120.9 ps               +83.5 ps
hold slack, FF                  +4.9 ps                 +6.1 ps
mean clock arrival, SS          305 ps                  296 ps
clock skew at the registers     42.6 ps                 44.3 ps
port registers from the mean    26.8 ps                 18.2 ps (27.2 ps in shift)
clock-pin slew, TT              28.5 ps                 29.8 ps
line rate                       10.01 cycles a line     9.99 cycles a line
synthesized cells               93,036                  94,020
placed cells                    110,054                 112,064
power at full load              140.7 mW                141.1 mW
static IR drop                  1.98%                   1.98%
DRC markers not judged          81,419                  79,964
mutants                         28 of 30, 18 of 20      28 of 30, 19 of 20
planted faults                  none                    25 of 25 caught
==============================  ======================  ======================

Each of the 20 design-review faults failed the bench run named for it, and each of the five own
checks failed on its bad input. The mutant check left three survivors (2, 8 and 95), the same
three that the run record "Third mutant run" argues by reading, not by proof. The DRC deck drew
101 of the 504 windows, and the SRAM macros stayed black boxes to DRC and LVS.

The landing checks of run ci6 rebuilt the same layout, byte for byte, from another clean clone.

Release bars
------------

Run release1 was ``signoff run signoff/iowaite_ime.toml --release -j 6`` on the build of run
signoff3, started after that run had passed. It took 100 minutes and passed:

.. code-block:: text

   PASS  faults       25 of 25 items passed, 1335 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS iowaite_ime: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its figures equal those of signoff3 (setup +24.4 ps, hold +6.1 ps, 9.99 cycles a line, 141.1 mW).

Second whole sign-off run
=========================

Run signoff2 was ``make signoff`` on the layout of commit 1d66124, the first RTL change after the
freeze (the write-after-read rule moved from the intake to the drain, run record "Line rate at one
lane"). It ran before the merging sequences, the planted faults and the fix of review row M-10
were in. It passed 26 checks, the line-rate goal among them at 9.99 cycles a line, and failed
three:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 58 pins over; worst u_reg_port.u_capture_gate.u_icg/SE 0.4101 ns (at most 0.32)
   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/SS/core_clk: 0.047894 ns (at most 0.03545), u_sched_if.credit_q$_SDFF_PP0_/CLK
         at 0.3563, mean 0.3084; 1 of 1583 port registers over
   FAIL  record       17 of 19 items passed
         fail cell_area_um2: 16188, recorded as 15857 (within 317)
         fail setup_slack_ns: 0.015394, recorded as 0.034864 (within 0.0142)

The project's clock-tree check failed on the same layout at 64.0 ps of skew over flops and SRAMs
at SS, and at 49.3 ps between a port register and the mean arrival.

Causes and fixes
----------------

- Slew. All 58 pins are scan-enable pins on two branches of the scan_en tree, one of them a BUFx2
  driving 30 loads spread over 130 um. Both modes hold scan_en by case analysis, so in the flow's
  timing that tree carries no transition at all (99 ps at the worst pin, against sign-off's 410).
  With the case analysis lifted the flow reads 411 ps there. The ECO now repairs slew and load
  with scan_en and test_mode free, then reads the mode's constraints again. On the repaired
  layout the flow reads 196 ps at that pin, and sign-off's electrical and slack checks passed
  (run slew1, ``--only slack,electrical,clocks``; its clocks check was stopped unfinished to free
  the machine).
- Port registers. The flow counted 1,063 port registers, because on the output side it took only
  the start of each output's worst path. Sign-off counts 1,583. The flow now takes every register
  in the fan-in of an output (1,644, with the reset synchronizers' ports).
- Skew. After routing, 32 registers on seven neighbouring leaf buffers arrived 42 to 45 ps after
  the mean, and 12 more about 31 ps after it, while the earliest were 17 ps before it. We tried
  three fixes on the same netlist before the one that stands:

  ==========================================================  ==========  ===========  ===================
  clock-tree stage and ECO                                    skew (SS)   port regs    result
  ==========================================================  ==========  ===========  ===================
  as in signoff2                                              61.0 ps     31.0 ps      skew over 60 ps
  late registers moved past their leaf, at both stages        70.1 ps     45.8 ps      moved ones 45 ps early
  the same, only where the level above is not early           40.5 ps     23.4 ps      64.4 ps clock slew
  the same, only within 30 um of the new driver               70.2 ps     53.2 ps      late groups remain
  late leaf buffers move up a level, tree stage only          45.0 ps     19.8 ps      stands
  ==========================================================  ==========  ===========  ===================

  Moving single registers onto the net above their leaf buffer was too coarse. A heavily loaded leaf
  held up to 60 ps, so moved registers came out early, and a register far from its new driver got a
  slow edge (64.4 ps at TT, against 60 ps). The clock-tree stage now moves a whole leaf buffer up one
  level when its registers are late by 20 ps on average, so the leaf still drives its own registers.
  The figures are the flow's own, over registers, after the ECO. The project's clock-tree check,
  over flops and SRAMs, then passes on that layout: 321.9 ps latest sink, 45.6 ps skew and 28.0 ps
  between a port register and the mean at SS, and 40.4 ps of clock-pin slew at TT (run tree1).
- Record. Cell area and setup slack moved with the RTL change, and the next whole run renews the
  record.

Mutants passed in signoff2 with five survivors. Survivor 1 is new: it reads another write line's
write-after-read mask in the hold branch of the new logic. A directed sequence for it is written
separately.

Landing checks with coverage
----------------------------

The landing checks now run sign-off's coverage check with the lock, design, bench and mutant
checks. Run ci6 ran ``.ci/run`` on a clean clone of commit ee25451 with an empty HOME and a bare
environment, beside the whole sign-off run signoff3 on the same machine. It passed in 1,743 s
(29 minutes): sign-off's checks in about ten minutes (mutants 597 s), then the flow, the route and
floorplan gates, the early check and equivalence. It rebuilt the layout of signoff3 byte for byte.

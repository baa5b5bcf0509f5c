Standard-cell power over both levels
====================================

``make check2-power`` is release 1.0's power check, run at two lanes. It exports the netlists of the
top's and the lane's databases, builds the testbench of the two-lane design file (with its
``IME_LANES=2`` define) on the top's netlist with the lane's netlist in both copies, and runs the
workload, load30 and idle tests twice each, once whole for the window and the verdict and once with
the dump. Power is then read at TT three times: the top with its own parasitics, and each lane copy
with the lane's parasitics and the activity of its own instance
(``power_activity/bench/dut/u_keystream.u_lane[0]`` and ``[1]``). The standard cells of the three add
up, and idle and 30% load are held to 15% and 45% of full load. A run that fails the bench on the
netlist is still measured and reported, but the check then fails, since its activity may not be that
of the block at work.

Run checks2g took the top after its clock tree (``cts.odb`` of 16:22, copied, with parasitics that
``make check2-estimate`` estimated from its placement) and the routed lane (``final.odb`` and
``final.spef`` of 16:00). Every net of every level took its activity from the dump (344,633 at the
top and 88,959 in each lane copy, none left over). Standard cells at TT:

==========  ============  ============  ============  ========  ============
Run         Top mW        Lane 0 mW     Lane 1 mW     All mW    Of full load
==========  ============  ============  ============  ========  ============
workload    29.714        27.592        27.624        84.930    100%
load30      13.498        9.333         9.204         32.036    37.7%
idle        4.858         0.741         0.741         6.340     7.5%
==========  ============  ============  ============  ========  ============

The SRAMs add 94.1 mW at full load (their views' 68.6 mW and the 1.5 mW allowance of each of the 17
macros), an estimate. The ratios meet the limits, but the check fails::

   the bench failed on the netlist in workload, see .../checks2/levels_cts/power
   CHECK levels-power FAIL 0.075/0.377 0.15/0.45

because the workload test fails at two lanes on the netlist as it does on the RTL
(``FIGURE line_cycles 5.36``, ``dr3_cold_stream: 6.82 cycles per line, limit 5.75``). The figures
stand for the top's clock-tree database with estimated wires. The whole check took 18 minutes up to
the simulations with 3 jobs, most of it in the simulator's build; the dumped runs and the three power
reports of this run were finished from that build with the check's own steps.

Run checks2i then took the first routed databases of both levels (the top's of 16:56 and the lane's
of 15:58, as in run checks2h) through the whole check, 25 minutes with 3 jobs (991 s in the
simulator's build, 456 s in the three power reports):

==========  ============  ============  ============  ========  ============
Run         Top mW        Lane 0 mW     Lane 1 mW     All mW    Of full load
==========  ============  ============  ============  ========  ============
workload    33.699        27.592        27.624        88.915    100%
load30      14.921        9.333         9.204         33.459    37.6%
idle        5.048         0.741         0.741         6.530     7.3%
==========  ============  ============  ============  ========  ============

::

   the bench failed on the netlist in workload, see .../checks2/final1/power
   CHECK levels-power FAIL 0.073/0.376 0.15/0.45

The routed top draws 4 mW more than its tree database with estimated wires, and the lanes the same,
since their database did not change. The clock takes 15.7% of full-load power, and the lanes' clock
gates leave them 0.74 mW each at idle.

Release 1.0's ``make check-power`` on the closure layout (its ``final.def`` and ``final.spef``)
gives the same table, to the last digit, as in run signoff3, and passes as before
(``CHECK power PASS 0.100/0.354 0.15/0.45``, 21 minutes with 3 jobs).

Bad input
---------

The failing workload run above is the check's failure on a real input. The release's bad input still
serves: with ``tests/cases/power_no_macro_allowance.toml`` as the configuration the check must fail
with ``no macro found in the netlist``.

Smoke bench of the unit benches
===============================

The unit benches (``make unit``) were run on commit 15f21e8 with the simulator command of
``scripts/run_unit.sh`` at one lane (run unit3). The smoke bench ``ime_smoke_tb`` runs its basic
sequence at seed 1 and fails with three errors, as it has since before the two-lane work::

  ERROR: key valid bits 494d4501
  ERROR 5582: response id 1 poison 1, expected id 1 poison 0 (issued at 5572)
  ERROR 5590: response id 5 poison 1, expected id 5 poison 0 (issued at 5579)
  status 494d4501 reads 0 writes 0 responses 5 poisoned 5 pending 0
  BENCH FAIL 3 errors

Cause
-----

The bench's register task sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` after one
``reg_clk`` edge and raises ``reg_req`` after the next, with non-blocking assignments inside a
task called from an initial block. The simulator runs those as blocking assignments (its
INITIALDLY warning on lines 318 to 327 of the bench), so ``reg_req`` rises at the sampling edge
itself, before the design's flops take it. The request register then sees the request at that
edge, while the clock gate of the held transfer had latched its enable (``reg_req`` and no
request yet) low in the phase before it. The held address, write flag and data never load, and
the core side takes address 0 for every transfer. Every write lands on the read-only ID register
and is lost, and every read returns the ID, 32'h494D_4501.

The three errors follow from that:

- after two keys are loaded, KEY_VALID_LO (0x0034) should show bits 1 and 2, and reads the ID;
- responses 1 and 5 read line 0x100 with key 1 after a full and a partial write of it, and should
  return its data. Key 1 was never made valid, so both come back poisoned and no command goes
  east (reads 0, writes 0).

The interface specification (section Conventions) puts the ``reg_`` ports in the ``reg_clk``
domain, and its section Register port has the requester set the transfer and then raise the
request, held until the acknowledge. A requester clocked by ``reg_clk`` changes them after the
edge, never at it. The design takes such a transfer correctly, as the top-level bench's keys and
reset runs (which drive 1 ns after the edge) and the register-port unit bench (a step after the
edge, passing in run unit2) show.

A copy of the smoke bench in the scratch build, with the same task delayed by 1 ns after each
edge, passes::

  status 00000001 reads 13 writes 4 responses 5 poisoned 3 pending 0
  BENCH PASS

The design therefore agrees with the specification, and the bench does not. The bench is a
locked file and stays as it is. Its failure stands in the pending list under
``unit-smoke-bench``, and in the design review as row U-1. The other unit benches were not rerun
here.

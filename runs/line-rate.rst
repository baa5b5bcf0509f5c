Line rate at one lane
=====================

Run line-rate1 looked for the missing lane slots behind the workload run's 10.01 cycles a line in
the whole sign-off run signoff1, against the goal of 10.0. At one lane every line takes five blocks
and the lane takes a block every second cycle, so 10.01 over the 1,200-request window means that
the lane went without a block for about twelve cycles.

We bound a probe (``tb/probes/lane_slot_probe.sv``) into the testbench. It counts, inside the
window, the cycles in which the lane could take a block, and prints each one in which no block
was offered. The bench was built with Verilator, with the probe file added to the bench's file list, and run
with ``+test=workload`` and seed 1, once on each RTL.

=======================  =====================  ====================
                         RTL 6afa6fe (signoff1)  RTL 1d66124
=======================  =====================  ====================
window                   12,008 cycles          11,992 cycles
blocks taken             5,995                  5,996
lane slots lost          9                      0
``line_cycles``          10.01                  9.99
all ten bench runs       pass                   pass
=======================  =====================  ====================

The nine lost slots were one gap, from cycle 11,807 to 11,823. No merge read or other internal
job took lane time in the window. The issue queue and the lookup table were empty, and the intake
had held the same request from cycle 11,747 to 11,808. That request was a write to line
``0x1025`` in the hot region, taken in 26 cycles after a read of the same line. The read had
missed the MAC cache and waited in the lookup table for its fill. The write-after-read rule kept
the write out until the read left the table, and because the intake takes requests in order,
every later request waited too. The lane then ran dry.

The fix keeps the rule but moves it to the drain. The write is taken in at once, and its line
records which table entries held a read of its address at that moment. The drain engine does not
start that line while any of them is still in the table. A read that arrives later waits for
the line in the usual way and is not recorded, so the line and the read never wait for each
other. With the drain hold removed (a scratch copy only), ``+test=hazard``, ``+test=miss`` and
``+test=reset`` fail with poisoned reads, so the bench does see the rule.

The change adds 256 flops (eight bits for each of the 32 write lines) behind their own clock gate.
Synthesis gives 93,823 cells and 15,778 registers, against 93,053 and 15,515 for the frozen RTL.
The outline stays that of the RTL freeze.

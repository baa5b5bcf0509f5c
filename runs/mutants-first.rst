First mutant run
================

Sign-off's mutant check on the frozen RTL of the first layout (LANES = 1) passed both bars, in
724 s with six cores. Eight mutants survived and need better tests.

========  ==========  ===========================================================================
mutant    draw        change and place
========  ==========  ===========================================================================
8         all         clock input of a keystream stage gate inverted (ime_clock_gate.sv:9)
13        all         '~reg_write' stuck at 1 in the STATUS read decode (ime_reg_handshake.sv:66)
26        all         counter-cache s1_line bit 19 stuck at 0 (ime_meta_cache.sv:490)
29        all         write-buffer line clock-gate enable inverted (ime_write_buffer.sv:234)
92        control     constant bit inverted in the line allocation (ime_write_buffer.sv:1453)
95        control     e_pinwait set value stuck at 0 (ime_lookup.sv:649)
104       control     newest-match term stuck at 0 in m_raw_line (ime_write_buffer.sv:309)
110       control     'res_line == i' inverted in line_free_vec (ime_write_buffer.sv:1414)
========  ==========  ===========================================================================

Before this run the check could not start: reading the RTL through the open synthesis front end,
every bench run but one failed, because a 32-bit slice at a variable offset on the left of an
assignment in the metadata cache lost its value there. The slice is now written as a loop over
constant slices. A differential simulation of the cache against its Yosys reading found the
place.

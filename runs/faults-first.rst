First run of the planted faults
===============================

Sign-off's faults check (``signoff run signoff/iowaite_ime.toml --only faults -j 6 --out
build/signoff/faults``) on the frozen RTL of commit 6afa6fe, with the faults of commit c5d9207 and
the bench of commit d15f22c. Each fault is planted in sign-off's copy of the project, and each of
the 23 turned its named item from pass to fail:

    PASS  faults       23 of 23 items passed, 1903 s

Eighteen faults put a serious functional case of the design review back into the RTL, with a
small patch under ``tests/faults`` that undoes the rule of the row's fix. Five more put a bad input
from ``tests/cases`` in front of one of the project's own checks.

=============================  ======  ==============  ================================================
fault                          row     run             first failure
=============================  ======  ==============  ================================================
dr1_free_at_command            DR-1    hazard          read of 20000 poisoned
dr2_stale_tag_entry            DR-2    miss            read of 1000040002 poisoned
dr3_no_prefetch                DR-3    workload        dr3_cold_stream at 19.12 cycles a line (11.50)
dr4_keystream_dropped          DR-4    workload        write command matches no pending write
dr5_check_before_hash          DR-5    short           read of 103d poisoned
dr6_merge_while_draining       DR-6    hazard          no progress for 20000 cycles
dr7_merge_any_key              DR-7    hazard          write command matches no pending write
dr8_counter_wrap               DR-8    miss            write command with no write pending there
dr8_keys_kept                  DR-8    reset           metadata read with a read slot ID
r2_1_merge_needs_read_slot     R2-1    hazard          no progress, 52 reads outstanding
r2_2_counter_read_only         R2-2    hazard          read of 20000 poisoned
r2_3_flush_skips_dirty         R2-3    reset           read of 8000 poisoned after the core reset
r2_4_merge_after_read          R2-4    hazard          read of 20033 returns later bytes
r2_5_no_lost_write_mark        R2-5    miss            read of 1000090008 not poisoned
m7_no_same_set_hold            M-7     miss            read of 1000040003 poisoned
m8_miss_keeps_credit           M-8     miss            no progress, 16 requests queued
m9_no_fill_protection          M-9     miss            no progress, 1 read outstanding
m9_replay_waits_for_fill       M-9     tamper          no progress, 4 reads outstanding
clock_gating_low               own     make            CHECK clock-gating FAIL 66.67
vt_high                        own     make            CHECK vt FAIL 42.86
utilization_wide               own     make            CHECK utilization FAIL 0.06/0.6240
scan_enable_cut                own     make            CHECK scan-shift FAIL 1 0
reset_x_credit_unreset         own     make            sched_rdata_credit is X
=============================  ======  ==============  ================================================

Before the bench of commit d15f22c, four of these passed the bench. We found them with a build of
the bench in which every fault could be switched on at run time, outside the project.

- dr3_no_prefetch slowed the workload run from 10.01 to 14.77 cycles a line, but no check of the
  bench looked at the rate, and sign-off's goal on that figure already fails. Sequence
  dr3_cold_stream now reads 256 lines over metadata that is not cached and fails above 11.5
  cycles a line for each lane. The frozen RTL runs it at 10.03.
- r2_1_merge_needs_read_slot (a merge read that needs a free front-end slot) never deadlocked
  r2_1_slots. Reads that wait for a line sit in the job table, which takes at most six reads, so
  the slots freed by older reads soon stay free. Sequence r2_1_merge_slot instead fills the other
  slots with reads of cached lines whose data waits behind the read of A.
- m9_no_fill_protection passed m9_same_set_fills in seven seeds. Sequence m9_pinned_set pins one
  way of a MAC-cache set by a write that sends after an older write missing on that set, and a
  read missing on the same set then shares the other way with it. The two fills take turns in that
  way for good (caught in five of six seeds).
- The rule of R2-4 alone (a read closes the line it waits for) changed nothing that the ports
  showed on this RTL, because the write-after-read wait of M-1 held every write to the line while
  the read was in the job table, so the fault let merges pass that wait as well. Commit 1d66124
  later moved that wait to the drain of the new line (run record "Line rate at one lane"). The
  patch is now the close alone, and the hazard run then stops making progress, because the merged
  line waits for the read that waits for it.

The scan bad input had to follow the chain through the hold buffers that the ECO now puts on scan
links, so ``tests/cases/scan_enable_cut.tcl`` walks through buffers and inverters. Utilization had
no bad input and now has ``tests/cases/utilization_wide.def``.

Each bench fault rebuilds the simulator's bench and then runs all ten runs, even with a single run
named. Sign-off ran six faults side by side, one core each, at 390 to 470 s a fault on the shared
machine, and 121 CPU-minutes in all. The five own-check faults took about 6 minutes, most of it
the scan shift run twice, on a routed layout of the frozen RTL in the build folder. With nothing
else beside them the faults take 32 minutes at six cores, which a whole ``make signoff`` now adds.

Not covered by a fault: the clock-tree check and the power check can be pointed at another
database, but have no bad input yet. The power check takes about 20 minutes each time. The
floorplan and route gates of the landing checks read the placed design and the flow's reports
and have no bad input either.

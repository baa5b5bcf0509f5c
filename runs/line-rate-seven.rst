Line rate at two lanes with six front-end places shared by requests and write beats
===================================================================================

Run line-rate16 measured ``line_cycles`` at two lanes on the RTL of commit 3ef23d8, which main
still carries, to find the worst figure of full-line reads and writes under two keys. The two-lane
goal of one line every five cycles stays a listed miss, and this run only measures it and sets the
budget that the documents give a chip.

The line-rate testbench gained workload c (commit 7c25cb4). It is workload b, half reads and half
writes of full lines, half of them on a stream of 4,096 lines and half on 384 lines that recur no
sooner than 80 requests apart, returns 24 to 64 cycles after their command in any order, with
three differences: six places at the front end are shared by requests and write beats (b has six
of each), a write's two beats are offered in order as soon as the write is queued, and the keys
are IDs 1 and 2. ``+random_key=1`` draws each request's key at random between the two, so a read
under the other key than its line's last write comes back poisoned, as the reference model
expects. The scheduler model is always ready and returns lines back to back. A copy of it without
the interface's four return credits read the same figures at all 80 seeds, so the credits never
held a return back in this workload.

``scripts/line_rate_seeds.sh -w WORKLOAD -j 6 2 FIRST LAST``, which runs Verilator as sign-off does,
gave:

=====================  ===========  =====  ================  =========  =========  ===========
Workload               Seeds        Mean   Worst (seed)      Above 5.0  Above 5.11 Runs failed
=====================  ===========  =====  ================  =========  =========  ===========
locked                 1 to 80      5.012  5.07 (33 and 75)  48         0          none
b                      1 to 400     5.038  5.101 (142)       396        0          none
c                      1 to 2,000   5.042  5.159 (1255)      1,993      7          none
c, random keys         1 to 2,000   5.043  5.128 (1650)      1,986      5          none
=====================  ===========  =====  ================  =========  =========  ===========

Workload b over seeds 1 to 80 in the team's simulator read a mean of 5.039 and at worst
5.105 (seed 53), the same spread with other random draws. Workload a was not run again; run
line-rate15 read a mean of 5.011 and at worst 5.090 on the same RTL.

In workload c, 99.9% of the runs stay within 5.146 cycles a line, and the worst, seed 1255, takes
the window's 1,200 requests in 6,191 cycles. The tail is thin but long, so 80 seeds do not show it:
seeds 1 to 80 of c read at worst 5.098. The budget that a chip is given is therefore 5.16 cycles a
line, 17.5 GB/s of 64-byte lines at 1.41 GHz, up from 5.11. The lookup takes no hold in these
runs. Where the lost slots of the worst runs go was not traced.

Sign-off's worst-of goal now reads the locked workload run at seeds 1, 3 and 33, the last being the
worst of seeds 1 to 80, so the whole run shows 5.07 against the goal of 5.0. Seed 33 takes the place
of seed 66 (5.00), since the limits allow the bench twelve runs: the first whole run with both
stopped in its design check (13 runs). The tables are
``runs/line-rate-locked.csv``, ``runs/line-rate-b.csv``, ``runs/line-rate-c.csv`` and
``runs/line-rate-c-random-key.csv`` (seed, ``line_cycles``, verdict), written by the script.

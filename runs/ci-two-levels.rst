Landing checks of the two levels: first rehearsal
=================================================

Run ci7 was ``.ci/run`` on a clean clone of commit ffddbb1 with an empty HOME and a bare
environment, beside other layout and sign-off runs on the same machine. It was the first run of the
new ``make test``: the lane's flow and then the top's on the lane's views, beside sign-off's
function checks of the two-lane top, the one-level block and the lane. It took 22 minutes and
failed, for causes that later commits of this landing removed or listed:

- The two-lane workload run failed its cold-stream bar (6.51 cycles a line against 5.75) in the
  function checks of the top and of the lane, so their coverage and mutant checks could not run.
  The three fill slots of commit 495affe (review row TL-7) brought it to 5.66.
- The top's route gate failed on setup (-54.7 ps at func SS), which stopped that chain before the
  top's early sign-off, equivalence and floorplan check. Each chain now goes on past a failing step,
  and the top's negative slack stands in ``signoff/pending``.

Lines from the log::

    eco: violations 0, setup 32.3 ps, hold 9.9 ps
    CHECK route PASS
    CHECK floorplan-lane PASS 0 0
    PASS  bench        14 of 14 items passed, 224 s      (one-level block)
    PASS  coverage     3 of 3 items passed, 234 s        (one-level block)
    eco: violations 0, setup -54.7 ps, hold 5.2 ps
    CHECK route FAIL max slack -54.7 ps at func SS

The lane's layout built in the clean clone at eight threads is the same, byte for byte, as the one
built at four threads in the project's own build folder (final DEF sha256 da6135899e42). The top's
early sign-off took 203 s and its equivalence 22 s in the layout runs of the top, so a full landing
run is expected at about 27 minutes; that was not measured here.

Landing time after the closure's tree work
------------------------------------------

The landing checks of commit 5fd7d88 (the closure's RTL, the top laid out at eight threads) passed
on the CI machine in 2,480 s, about 41 minutes, as the landing service reported it. The levels now
lay out at four threads (commit 65a48ab), the release runs' count, so that CI rebuilds the released
top. The top's flow then takes about 35 minutes instead of about 25, and a landing run is expected
at about 50 minutes; that was not measured.

signoff-27: the sign-off command on release 2.6's layout
========================================================

The layout of run area-06 (RTL of commit 723a3a6, ``make final-layout``
then ``make handoff``) was judged by ``signoff run signoff/iodc.toml -D
flow=build/flow -D final=build/final -j 4``, started on the working tree of
commit 9235232 with documents edited. The bench cases of commits b1ac4cc and
552c22e were merged into the tree while it ran, so it is not known which
bench the bench, coverage and mutant checks read.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 39 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    6 of 6 items passed, 72 s
    PASS  grid         7 of 7 items passed, 75 s
    PASS  design       14 of 14 items passed, 86 s
    PASS  equiv        6 of 6 items passed, 164 s
    PASS  crossings    11 of 11 items passed, 294 s
    PASS  lvs          7 of 7 items passed, 310 s
    PASS  rtl          6 of 6 items passed, 630 s
    PASS  electrical   13 of 13 items passed, 1060 s
    PASS  parasitics   3 of 3 items passed, 1064 s
    PASS  slack        42 of 42 items passed, 1067 s
    PASS  corners      11 of 11 items passed, 1067 s
    PASS  bench        16 of 16 items passed, 1392 s
    PASS  coverage     3 of 3 items passed, 1508 s
    PASS  power        4 of 4 items passed, 1993 s
    PASS  macros       15 of 15 items passed, 1999 s
    PASS  exceptions   3 of 3 items passed, 2225 s
    PASS  clocks       16 of 16 items passed, 2225 s
    PASS  constrained  19 of 19 items passed, 2226 s
    PASS  sdc          21 of 21 items passed, 2226 s
    PASS  routing      6 of 6 items passed, 2266 s
    PASS  ir           2 of 2 items passed, 2326 s
    PASS  gatesim      24 of 24 items passed, 2727 s
    PASS  drc          3 of 3 items passed, 3058 s
    PASS  mutants      2 of 2 items passed, 3301 s
    PASS  goals        7 of 7 items passed, 0 s
    FAIL  record       22 of 30 items passed, 0 s
    SIGNOFF FAIL iodc (not signed off): 28 passed; failed: record

Every check passed but ``record``, which compared the run's figures with
release 2.5's record in ``runs/signoff.csv``. Eight figures moved beyond
their tolerance, as the new RTL and layout make them: synthesized cells 72,964
(68,344), placed cell area 11,257 um2 (10,982), wire length 776,360 um
(728,570), setup slack at SS 87.6 ps (59.7), excepted endpoints 48,312
(48,126), and the bench's retries 3,602 (3,783), deepest general queue 6 (7)
and snoops delayed by the request slot 72 (66). Setup is 87.6 ps at SS and
hold 9.4 ps at FF, power 66.49 mW at full load and static drop 1.59% (both
estimates), mutants 30 of 30 and 19 of 20 (survivor: a reset constant of the
register port's response valid), lines 99.5% and branches 98.9%.

The own checks ran on the same build: ``checks``, ``checks-bad``,
``check-floorplan``, ``check-floorplan-bad``, ``output-timing`` and
``output-timing-bad`` passed (insertion 320.0 ps and skew 65.4 ps on
``clk``, utilization 53.77%, idle 10.1% and quarter 37.6% of full-load
power, 198 feed points matching the layout, scan and reset simulations
passing), and ``all-miss-seeds`` fails in its mixed sets (run seeds-07).

Not run: a sign-off run with ``--record`` to write release 2.6's record,
the release run with ``--release``, the gate-level bench runs of the new
cases beyond the command's own, and ``.ci/run`` on a fresh clone.

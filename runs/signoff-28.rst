signoff-28: release 2.6's record
================================

The same layout as run signoff-27 (run area-06, RTL of commit 723a3a6) was
judged again once the bench of commit 932a727, with the cases of runs
verify-04 and verify-05, was in the tree: ``signoff run signoff/iodc.toml
-D flow=build/flow -D final=build/final --out build/signoff/iodc -j 8
--record``, which writes release 2.6's figures into ``runs/signoff.csv``.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 29 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  grid         7 of 7 items passed, 54 s
    PASS  structure    6 of 6 items passed, 58 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  crossings    11 of 11 items passed, 201 s
    PASS  equiv        6 of 6 items passed, 232 s
    PASS  lvs          7 of 7 items passed, 247 s
    PASS  bench        16 of 16 items passed, 310 s
    PASS  rtl          6 of 6 items passed, 395 s
    PASS  electrical   13 of 13 items passed, 434 s
    PASS  parasitics   3 of 3 items passed, 436 s
    PASS  slack        42 of 42 items passed, 438 s
    PASS  corners      11 of 11 items passed, 438 s
    PASS  macros       15 of 15 items passed, 652 s
    PASS  coverage     3 of 3 items passed, 658 s
    PASS  power        4 of 4 items passed, 925 s
    PASS  ir           2 of 2 items passed, 1469 s
    PASS  gatesim      24 of 24 items passed, 1565 s
    PASS  routing      6 of 6 items passed, 1625 s
    PASS  drc          3 of 3 items passed, 1683 s
    PASS  exceptions   3 of 3 items passed, 1758 s
    PASS  clocks       16 of 16 items passed, 1759 s
    PASS  constrained  19 of 19 items passed, 1759 s
    PASS  sdc          21 of 21 items passed, 1759 s
    PASS  mutants      2 of 2 items passed, 1942 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS iodc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is 87.6 ps at SS and hold 9.4 ps at FF, power 66.49 mW at full load
and static drop 1.59% (both estimates), mutants 30 of 30 and 19 of 20 (the
survivor is a reset constant of the register port's response valid), lines
99.5% and branches 98.9%. The bench check gave no note on its time.

Release 2.6 is not signed off: the own target ``all-miss-seeds`` fails in
its mixed sets (run seeds-07, ``signoff/pending``). Not run: the release
run with ``--release``, which compares with this record, from a fresh
clone.

signoff-26: release 2.5 under the release bars
==============================================

A fresh clone of commit 689ea8d, placed beside the
locked files so that the lock group compared the locked limits, built
release 2.5 into an empty build folder with ``make final handoff`` (final
DEF MD5 bb9b68f6, as in the working run signoff-25). The clone then took
the record of run signoff-25 by a fast-forward to commit b5ebdcf, which
changes only ``runs/signoff.csv`` and documents, and ran the two parts of
``make signoff`` side by side on that build:

- ``signoff run signoff/iodc.toml -D flow=build/flow -D final=build/final
  --out build/signoff/iodc -j 8 --release``, the target's own command;
- every own check of ``OWN_CHECKS`` in the target's order, with the
  target's loop, started on the same build before the fast-forward (none of
  them reads the record).

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  crossings    11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed, 320 s
    PASS  bench        16 of 16 items passed, 369 s
    PASS  mutants      2 of 2 items passed, 1550 s
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS iodc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` gives the verdict PASS with ``release`` true and no check
left out, and ``record`` compared the run's figures with those of commit
b5ebdcf. Setup is 59.7 ps at SS and hold 5.1 ps at FF, power 66.65 mW at
full load (an estimate), utilization 52.99%, mutants 27 of 30 and 19 of 20.

The own checks gave:

::

    PASS insertion 326.8 ps, skew 62.9 ps on clk at the slow corner, macro clock pins included
    PASS gated share 99.9% is at least 90%
    PASS SLVT share 0.0% is at most 25%
    PASS utilization 52.99% (cells and taps 11058.8 um2, macros 7490.6 um2, core 35006.6 um2) is at most 54.0%
    PASS reach: every row place within 30.0 um of a group (farthest 236.6 1.2), at most 32.0
    PASS idle 9.7% and quarter 37.6% of full load
    SCAN PASS: 9 chains, 18 patterns loaded and unloaded
    RESET PASS: control outputs known from cycle 16 of reset to cycle 800
    PASS sources: 198 feed points in signoff/iodc_common.toml match the layout
    Model less flat in mode shift, worst slack of each group in ps (limit 5 ps either way)
      scan_*[0:7]   3.0  2.6  2.5  -3.9  0.6  1.1
      scan_en         -    -    -     -  0.8  0.9
    output timing: PASS, 0 failed
    all-miss-seeds: failed: mixed mixed-long
    own checks: failed: checks-bad all-miss-seeds

``all-miss-seeds`` gave the same figures, seed by seed, as run seeds-05:
RdCur alone 40 of 40 and 8 of 8 (the long set fails in every seed on
release 2.4), the mixed load 35 of 40 and 1 of 8, the row of
``signoff/pending`` (review row R2.5-2). The hand-off models agree with flat
timing within 3.9 ps in every group of both modes at SS, TT and FF, so the
pending row of release 2.4 on ``scan_en`` is closed.

``checks-bad`` failed on one planted fault's script, not on a check: the
spare scan fault connects a spare flop's enable to the ``scan_en`` port net,
which placement now holds, and the layout tool refused the edit (ODB-0373).
The script releases that net first since commit 0b0a572, to which the clone
then moved (tests/cases only), and ``make checks-bad`` ran again there:
every planted fault was caught, the spare scan fault by both of its checks
(``spare flip-flop spare_01_sdfh_0 has SE on no tie cell`` and ``drives a
load from QN``), and the target passed. Every other planted fault had been
caught in the first pass.

Release 2.5 is built from commit 0b0a572. It is not signed off: the sign-off
command passes under the release bars, and the mixed all-miss load stays
open.

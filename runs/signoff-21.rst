signoff-21: release 2.4 under the release bars
==============================================

``make signoff SIGNOFF_ARGS='-j 8 --release'`` ran in a fresh clone of
commit a940e8f, placed beside the locked files so that the lock group
compared the locked limits, into an empty build folder. It built release
2.4 from synthesis to GDS and views (final DEF MD5 914bee2e, as in the
working run signoff-20), ran ``signoff run signoff/iodc.toml --release``, and
then every own check with its planted fault and ``make all-miss-seeds``. The
whole target took 82 minutes.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  crossings    11 of 11 items passed, 108 s
    PASS  equiv        6 of 6 items passed, 154 s
    PASS  bench        16 of 16 items passed, 202 s
    PASS  rtl          6 of 6 items passed, 556 s
    PASS  slack        42 of 42 items passed, 582 s
    PASS  power        4 of 4 items passed, 633 s
    PASS  ir           2 of 2 items passed, 962 s
    PASS  gatesim      24 of 24 items passed, 1166 s
    PASS  mutants      2 of 2 items passed, 1460 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS iodc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` gives the verdict PASS with ``release`` true and no check
left out, and ``record`` compared the run's figures with those that commit
a940e8f holds. Setup is 54.9 ps at SS and hold 6.1 ps at FF, power 67.2 mW
at full load (an estimate), and the figures equal those of run signoff-20.

The own checks then gave:

::

    PASS insertion 325.4 ps, skew 70.4 ps on clk at the slow corner, macro clock pins included
    PASS utilization 53.74% (cells and taps 11322.9 um2, macros 7490.6 um2, core 35006.6 um2) is at most 54.0%
    spare_used 0
    PASS idle 9.1% and quarter 36.3% of full load
    SCAN PASS: 9 chains, 18 patterns loaded and unloaded
    RESET PASS: control outputs known from cycle 16 of reset to cycle 800
    PASS sources: 198 feed points in signoff/iodc_common.toml match the layout
    FAIL shift scan_en input setup SS: model 9.1 ps optimistic (flat 6990.8, model 6999.8)
    output timing: FAIL, 1 failed
    test all_miss , home round trip 31, seeds 1 to 40
    failed: seed 7 (...; 39999 requests in 40000 cycles); seed 10 (...; 39998 requests in 40000 cycles; 2 held cycles); ... 10 seeds
    make signoff: failed: output-timing all-miss-seeds

Every planted fault was caught. The two failures are the rows of
``signoff/pending`` (runs signoff-20 and seeds-04): the ``scan_en`` model in
shift, and the all-miss load, whose 40 seeds gave the same figures as in run
seeds-04. The target stopped at the first mix's failure, so the mix of
RdCur alone ran only in run seeds-04. Release 2.4 is therefore not signed
off, although the sign-off command passes under the release bars.

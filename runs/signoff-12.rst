signoff-12: release 1.0 signed off again beside release 1.1
===========================================================

Release 1.0's sources (``rtl/``, ``tb/``, ``constraints/``, ``flow/``) are
unchanged since run signoff-11, but the Makefile, ``signoff/pending`` and
the ECO's files changed for release 1.1. ``make signoff`` therefore ran
again, at commit 100048b, in the clone that had built run eco1-03 (its
release stages were already built there from commit eb55e56, with the final
DEF identical to release 1.0's). It ended with ``make signoff: failed:
none`` at 08:41.

::

    PASS  equiv        6 of 6 items passed, 266 s
    PASS  rtl          6 of 6 items passed, 582 s
    PASS  slack        42 of 42 items passed, 645 s
    PASS  gatesim      24 of 24 items passed, 1618 s
    PASS  drc          3 of 3 items passed, 1893 s
    PASS  mutants      2 of 2 items passed, 1920 s
    PASS  ir           2 of 2 items passed, 1972 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS iodc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS insertion 315.0 ps, skew 62.2 ps on clk at the slow corner, macro clock pins included
    PASS utilization 53.9% is within 3 points of 54%
    PASS idle 8.5% and quarter 36.6% of full load
    PASS 13560 scan flops on 9 chains
    PASS sources: 198 feed points in signoff/iodc_common.toml match the layout

The record group found every figure equal to those of release 1.0 in
``runs/signoff.csv``. The clone has no locked limits beside it, so the lock
group was not applicable; it passed in signoff-10 and signoff-11.

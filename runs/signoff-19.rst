signoff-19: release 2.3 under the release bars
===============================================

``make signoff-metal SIGNOFF_ARGS='-j 8 --release'`` ran in a fresh clone of
commit 322368e, placed beside the locked files so that the lock group
compared the locked limits, into an empty build folder. It built release
2.2's layout from release 2.2's sources (DEF MD5 cb0a0f61, as in run
signoff-17), the metal-only change of run metal-01 on it (DEF MD5 37e78140, as
in the working run signoff-18 and the DRC draws of run drc-draws-04), and the
change's GDS and hand-off views, then ran ``signoff run
signoff/iodc_metal.toml --release`` and every own check with its planted
fault. The run wrote no record: ``record`` compared the run's figures with
the record that the working run had written and commit e5090dc holds.

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 266 s
    PASS  equiv        6 of 6 items passed, 192 s
    PASS  slack        42 of 42 items passed, 377 s
    PASS  bench        16 of 16 items passed, 511 s
    PASS  gatesim      24 of 24 items passed, 1182 s
    PASS  drc          3 of 3 items passed, 1270 s
    PASS  mutants      2 of 2 items passed, 1369 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS iodc-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

``report.json`` gives the verdict PASS with ``release`` true and no check
left out. The record's 28 figures equal the recorded ones, but for the die area,
which reads 35,869 um2 against 35,868 recorded, a rounding of 35,868.5; its two
other items find no figure missing from the record and no recorded figure
unmeasured. The goals hold no cell added, removed, resized or moved, release
2.2's setup (64.0 ps) and hold (6.1 ps), the bench's held cycles and general
queue, and the utilization.

Every own check then passed on the change and failed on its planted fault
(``make signoff: failed: none``), in 70 minutes for the whole target::

    PASS insertion 329.1 ps, skew 57.3 ps on clk at the slow corner, macro clock pins included
    PASS gated share 99.9% is at least 90%
    PASS SLVT share 0.0% is at most 25%
    PASS utilization 52.91% (cells and taps 11030.8 um2, macros 7490.6 um2, core 35006.6 um2) is at most 54.0%
    spare_used 0
    spare_unused buf 50 in 50 groups, reach 29.8 um
    PASS idle 9.2% and quarter 36.9% of full load
    PASS every SRAM enable has its access
    SCAN PASS: 9 chains, 18 patterns loaded and unloaded
    RESET PASS: control outputs known from cycle 16 of reset to cycle 800
    PASS sources: 198 feed points in signoff/iodc_common.toml match the layout
    output timing: PASS, 0 failed
    make signoff: failed: none

The spare check's planted layout at commit 322368e writes the name of its
properly used spare before it makes its folder. Here the planted clock fault
had made the folder first, so the check ran, but alone from an empty build it
failed (run ci-14), and commit 88e8716 mends it.

Figures
-------

The release run's figures equal the working run's, which run signoff-18
sets beside release 2.2's, with its worst paths of both modes:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Release 2.3 (signoff-19)
   * - Setup at SS, ``func`` and ``shift``
     - 64.0 ps, 7,059.1 ps
   * - Hold at FF, ``func`` and ``shift``
     - 11.3 ps, 6.1 ps
   * - Sign-off clock latency and register skew on ``clk`` at SS
     - 280.3 ps, 47.2 ps
   * - Utilization
     - 52.91%
   * - Block power, static drop (estimates)
     - 66.8 mW, 1.58%
   * - Mutants (default draw), coverage
     - 27 of 30 and 20 of 20; lines 99.2%, branches 98.7%
   * - Frozen figures
     - no cell added, removed, resized or moved; 82 nets rerouted
   * - DRC (default draw)
     - 0 markers in judged rules, 86,784 in rules not judged

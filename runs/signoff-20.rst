signoff-20: working run of release 2.4
======================================

``make signoff SIGNOFF_ARGS='-j 8 --record'`` ran in the working build at
commit e25da37 (the RTL of release 2.4 and the bench with the reset sweeps),
from synthesis to GDS and views, then ``signoff run signoff/iodc.toml
--record`` and the own checks. The final DEF has MD5 914bee2e. The run took
61 minutes.

::

    PASS  crossings    11 of 11 items passed, 151 s
    PASS  lvs          7 of 7 items passed, 270 s
    PASS  bench        16 of 16 items passed, 361 s
    PASS  rtl          6 of 6 items passed, 446 s
    PASS  slack        42 of 42 items passed, 519 s
    PASS  equiv        6 of 6 items passed, 565 s
    PASS  ir           2 of 2 items passed, 1115 s
    PASS  gatesim      24 of 24 items passed, 1230 s
    PASS  drc          3 of 3 items passed, 1307 s
    PASS  mutants      2 of 2 items passed, 1471 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS iodc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is 54.9 ps at SS and hold 6.1 ps at FF. The crossings check takes the
four-phase APB handshake's request and acknowledge levels as synchronisers
and its request and response fields as qualified by them. The record's
figures were written to ``runs/signoff.csv``.

Every own check passed and failed on its planted fault, but for one:

::

    PASS insertion 325.4 ps, skew 70.4 ps on clk at the slow corner, macro clock pins included
    PASS utilization 53.74% (cells and taps 11322.9 um2, macros 7490.6 um2, core 35006.6 um2) is at most 54.0%
    spare_used 0
    PASS idle 9.1% and quarter 36.3% of full load
    SCAN PASS: 9 chains, 18 patterns loaded and unloaded
    RESET PASS: control outputs known from cycle 16 of reset to cycle 800
    FAIL shift scan_en input setup SS: model 9.1 ps optimistic (flat 6990.8, model 6999.8)
    output timing: FAIL, 1 failed
    make signoff: failed: output-timing

Every other port group of both modes agrees with flat timing within 3.4 ps.
On this layout the worst same-clock path from ``scan_en`` ends at a clock
gate's test enable (flat slack 7009.5 ps at SS on a rising input), and the
worst path overall is the bound between ``pclk`` and ``clk`` into a
register's scan enable (6990.2 ps). The model writer moves the ``clk``
setup arc by their difference (19.3 ps), but the arc itself gives the
same-clock path 9.6 ps more slack than flat timing does, and the model ends
9.1 ps optimistic. The cause inside the written arc was not found in this
run; the item stands in ``signoff/pending``, and the integration notes ask
the chip for 10 ps more on ``scan_en`` in shift, where its slack is about
7 ns.

The bench then gained the untracked cases and the all-miss run (commit
4ccb66c). ``signoff run --only design,bench,coverage,mutants --record`` on
the same layout passed all four groups (mutants 28 of 30 and 19 of 20,
coverage 99.5% of lines and 98.9% of branches) and renewed the bench's
figures in the record, which came out equal to the working run's. ``make
all-miss-seeds``, which ``make signoff`` now runs as well, fails in 10 of 40
seeds (run seeds-04).

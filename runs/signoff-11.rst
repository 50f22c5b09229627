signoff-11: release 1.0 rebuilt beside ECO 1
============================================

Before ECO 1 was built, the sign-off configuration was split into the part
that release 1.0 alone uses (``signoff/iodc.toml``) and the part that it
shares with the ECO (``signoff/iodc_common.toml``: modes, macros, scan,
routing layers, port budgets in shift mode, power sources and crossings), and
the Makefile gained the ECO's targets. To show that release 1.0 still builds
and signs off unchanged, ``make signoff`` ran from a fresh clone of commit
2c25974 into an empty build folder, with an empty home folder. It took 49
minutes and ended with ``make signoff: failed: none``.

::

    PASS  equiv        6 of 6 items passed, 332 s
    PASS  slack        42 of 42 items passed, 597 s
    PASS  rtl          6 of 6 items passed, 760 s
    PASS  gatesim      24 of 24 items passed, 1235 s
    PASS  mutants      2 of 2 items passed, 1531 s
    PASS  drc          3 of 3 items passed, 1537 s
    PASS  ir           2 of 2 items passed, 1614 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS iodc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS insertion 315.0 ps, skew 62.2 ps on clk at the slow corner, macro clock pins included
    PASS utilization 53.9% is within 3 points of 54%
    PASS idle 8.5% and quarter 36.6% of full load
    PASS 13560 scan flops on 9 chains
    PASS sources: 198 feed points in signoff/iodc_common.toml match the layout

The final DEF is byte for byte that of release 1.0 (SHA-256 2b4b0a08bab1d495
at its start), and every figure equals that of run signoff-10: setup slack
54.4 ps at SS, hold slack 8.3 ps at FF, die 35,868.5 um2, static drop 1.59%,
the record's 25 figures within their bounds. The later commits of release 1.1
add ECO targets, scripts and documents only.

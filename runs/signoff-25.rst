signoff-25: release 2.5 recorded
================================

``make signoff OWN_CHECKS= SIGNOFF_ARGS='-j 8 --record'`` ran in the working
build on the tree of commit 689ea8d (RTL of 94f2df2, flow of 0e3c629). It
built the views of the final layout (DEF MD5 bb9b68f6, which the release
clone of run signoff-26 rebuilt bit for bit) and ran ``signoff run
signoff/iodc.toml --record`` without the own checks.

::

    PASS  crossings    11 of 11 items passed, 123 s
    PASS  electrical   13 of 13 items passed, 460 s
    PASS  gatesim      24 of 24 items passed, 1344 s
    PASS  mutants      2 of 2 items passed, 1681 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS iodc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv`` (commit b5ebdcf). Setup is 59.7 ps at SS
(``u_regs.event_count[0][0]`` to a counter bit), hold 5.1 ps at FF, power
66.65 mW at full load and the static drop 1.58% on VSS and 1.23% on VDD
(estimates), utilization 52.99%, 68,344 synthesized cells, mutants 27 of 30
and 19 of 20, coverage 99.5% of lines and 98.9% of branches.

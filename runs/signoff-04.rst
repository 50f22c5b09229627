signoff-04: whole sign-off run on the layout of run final-04
============================================================

The whole sign-off command ran on the layout of run final-04 (RTL 18fdfa3,
grid of commit c2a992c). It took 42 minutes. Twenty-seven checks passed, five
were not applicable, one failed only on a stale pending row, and the record
was open::

    PASS  design 14, size 2, placement 4, structure 6, grid 7, bench 16, macros 15,
          coverage 3, crossings 11, equiv 6, electrical 13, parasitics 3, corners 11,
          slack 42, rtl 6, lvs 7, gatesim 24, power 4, ir 2, mutants 2, routing 6,
          exceptions 3, clocks 16, constrained 19, sdc 21, goals 2 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 116 points of power.sources; VSS at the 82 points of power.sources
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row iodc:drc: remove the row
            note: the deck ran on 76 of the die's 378 windows; --seed draws others
    OPEN  record       0 of 1 items passed
    SIGNOFF FAIL iodc (not signed off): 27 passed; failed: drc; open: record

Figures of the run: power 67.3 mW at TT over the full-load workload, static
drop 1.59% (11.1 mV) on VSS at a state SRAM's supply pin and 1.23% (8.6 mV) on
VDD, against 2.4%; setup slack 54.4 ps and hold slack 8.3 ps; 62,378
synthesized cells, cell area 11,221 um2, 643,160 um of signal wire. The drop
rests on the SRAM power of Liberty and the specification's figures, so it is
an estimate.

Two further draws of the deck's windows (``--only drc --seed 11`` and ``--seed 12``)
passed as well, so 228 of the 378 windows at most, fewer where draws overlap,
have been checked on this layout.
The DRC pending row was removed, and a whole run with ``--record`` followed
(run signoff-05).

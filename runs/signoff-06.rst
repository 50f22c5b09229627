signoff-06: SIGNOFF PASS
========================

With the pending list empty and the record of run signoff-05 committed, the
whole sign-off command ran on the layout of run final-04 (RTL 18fdfa3, flow of
commit c2a992c) and on the bench of commit 221123b, which adds the restart
test in a full table. It took 40 minutes. Every check passed or had nothing
to judge::

    PASS  lock 2, placement 4, size 2, structure 6, design 14, grid 7, bench 16,
          macros 15, coverage 3, crossings 11, equiv 6, electrical 13,
          parasitics 3, corners 11, slack 42, rtl 6, lvs 7, gatesim 24,
          routing 6, drc 3, mutants 2, power 4, ir 2, exceptions 3,
          constrained 19, clocks 16, sdc 21, goals 2, record 25 items passed
    N/A   frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS iodc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, hold slack
     - 54.4 ps, 8.3 ps
   * - power at TT, full-load workload
     - 67.3 mW (estimate, typical-only SRAM views)
   * - static drop, VSS and VDD
     - 1.59% and 1.23% against 2.4% (estimate)
   * - line and branch coverage
     - 99.3% (1,432 of 1,442) and 98.6% (500 of 507)
   * - mutants caught
     - 26 of 30, and 19 of 20 in control logic (one more proved equivalent)
   * - cell area, signal wire
     - 11,221 um2, 643,162 um

The deck ran on 76 of the 378 windows, as in every run; two other draws of
windows passed on this layout during run signoff-04. The notes of the run that
are not failures stay as the command printed them: activity without cell
delays leaves glitch power out, the SRAM timing and power views are typical
only, one set of RC rules serves both corners, and LVS traced the metal to the
cells' pins with the SRAMs as black boxes, since the kit has no LVS deck.

A further whole run with ``--release``, which applies the release bars and
allows nothing open, on the same layout and bench also ended in SIGNOFF PASS
with the same 29 checks.

signoff-03: whole sign-off run on the layout of run final-03
============================================================

The whole sign-off command ran on the layout of run final-03 (RTL 18fdfa3,
grid of commit 48fae53, the bumps' 198 feed points in the configuration). It
took 39 minutes. Twenty-five checks passed, five were not applicable, and
three failed::

    PASS  design 14, size 2, placement 4, structure 6, grid 7, bench 16, macros 15,
          coverage 3, equiv 6, electrical 13, parasitics 3, slack 42, corners 11,
          rtl 6, lvs 7, gatesim 24, power 4, routing 6, mutants 2, exceptions 3,
          clocks 16, constrained 19, sdc 21, goals 2 items passed
    FAIL  crossings    11 of 12 items passed
            fail pending/reset/*: nothing fails under the pending row iodc:crossings:reset/*: remove the row
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row iodc:drc: remove the row
            note: the deck ran on 76 of the die's 378 windows; --seed draws others
            note: 82833 markers lie in 13 rules that stock blocks break too, and are not judged
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 2.7537 % (at most 2.4), 19.3 mV at u_req_queue.u_rf_high.u_rf (119.2, 15.024)
            note: static, with ideal supplies: VDD at the 116 points of power.sources; VSS at the 82 points of power.sources
    OPEN  record       0 of 1 items passed
    SIGNOFF FAIL iodc (not signed off): 25 passed; failed: crossings, ir, drc; open: record

Figures of the run: power 67.5 mW at TT over the full-load workload, setup
slack 42.6 ps, hold slack 9.4 ps, 62,378 synthesized cells, die 35,869 um2,
cell area 11,247 um2, 642,320 um of signal wire.

What followed:

- ``crossings``: the reset scheme passes with the plain last stage of each
  reset synchronizer (review row CH-6); the pending row was removed.
- ``drc``: the markers of the M5 to M8 via stacks are gone with the M7 straps
  in the windows the deck ran on; the pending row stays until a run on the
  final grid confirms it.
- ``ir``: the register files and state SRAMs draw their Liberty power on top of
  the specification's figure (5.9 mW for a register file on 8.4 by 28 um), and
  that current reached M6 through the vias of a single M5 strap. The grid over
  the macros was made denser (run irdrop-06).

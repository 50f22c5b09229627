signoff-07: make signoff from a fresh clone, with the outline as a goal
=======================================================================

``make signoff`` ran once from a fresh clone of commit 2fe15f5 into an empty
build folder, with an empty home folder. It synthesized the RTL of commit
18fdfa3, ran every layout stage to GDS, the hand-off views one corner a
session, the whole sign-off command, and then the own checks, each of them
also on its planted fault (``checks``, ``checks-bad``, ``check-floorplan``,
``check-floorplan-bad``). The locked limits now hold the frozen outline as a
goal on ``die_area_um2`` (35,868 to 35,869 um2). The run took 53 minutes on
this machine, shared with other work, and ended with
``make signoff: failed: none``.

::

    final slow setup_wns 47.3 setup_tns 0.0 hold_wns 24.4 hold_tns 0.0
    final fast setup_wns 291.7 setup_tns 0.0 hold_wns 10.0 hold_tns 0.0
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS iodc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS insertion 315.0 ps, skew 62.2 ps on clk at the slow corner, macro clock pins included
    PASS gated share 99.9% is at least 90%
    PASS SLVT share 0.0% is at most 25%
    PASS utilization 53.9% is within 3 points of 54%
    PASS idle 8.5% and quarter 36.6% of full load
    PASS every SRAM enable has its access   (full, quarter and idle runs)
    SCAN PASS: 9 chains flushed
    RESET PASS: control outputs known from cycle 16 of reset to cycle 800
    PASS sources: 198 feed points in signoff/iodc.toml match the layout
    make signoff: failed: none

The layout came out the same as that of run final-04, which was built in a
build folder of its own: the same slack, 643,162 um of wire, the same 198 bump
feed points, and the same sign-off figures (setup 54.4 ps at SS, hold 8.3 ps
at FF, drop 1.59%, 67.3 mW). The flow's thread count is fixed at 8, so the
stages repeat. Die area is 35,868.5 um2 and meets the goal. Power and drop
rest on typical-only SRAM views and are estimates.

final-03: reset synchronizers with a plain last stage, and the grid with M7 straps
=================================================================================

``make final`` ran from an empty build folder on the RTL of commit 18fdfa3
(reset synchronizers ending in a plain register; 62,378 synthesized standard cells and ten macros) with
the grid of commit 48fae53: M7 straps of 0.544 um joining M6 to M8, and M8 and
M9 straps of 1.6 um with one of each rail every 5.4 and 5.6 um (run irdrop-05).
``make checks``, ``make checks-bad`` and ``make equivalence-place`` ran on its
result, ``make check-floorplan`` on its placement. The whole sign-off command
ran on it as run signoff-03.

::

    placed (trial global route): setup +100.4 ps, hold +9.4 ps, no overflow, M7 at 12.4%
    router violations: 0 (route and ECO)
    final slow setup_wns 31.7 setup_tns 0.0 hold_wns 33.3 hold_tns 0.0
    final fast setup_wns 298.7 setup_tns 0.0 hold_wns 10.0 hold_tns 0.0
    PASS insertion 318.9 ps, skew 57.9 ps on clk at the slow corner, macro clock pins included
    PASS gated share 99.9% is at least 90%
    PASS SLVT share 0.0% is at most 25%
    PASS utilization 54.0% is within 3 points of 54%
    PASS idle 9.2% and quarter 37.1% of full load   (15.71, 5.82 and 1.44 mW)
    PASS every SRAM enable has its access   (full, quarter and idle runs)
    SCAN PASS: 9 chains flushed
    RESET PASS: control outputs known from cycle 16 of reset to cycle 800
    PASS sources: 198 feed points in signoff/iodc.toml match the layout
    check_floorplan: all passed   (chain 8 now ends at the APB link reset's plain third stage)

The equivalence check proved the placed netlist equal to the RTL in
functional mode (``scan_en`` held at 0, scan outputs left out), every output
and register agreeing. Each own check also failed on its planted fault (``make checks-bad``). The
outline is that of run final-02: die 266.76 by 134.46 um, core 264.60 by
132.30 um. Power figures are standard-cell power at TT over the bench's window
on the final netlist and rest on typical-only SRAM views, so they are
estimates.

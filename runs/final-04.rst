final-04: the grid with its own straps over the macros
======================================================

``make final`` ran in a build folder of its own on the RTL of commit 18fdfa3
(62,378 synthesized standard cells and ten macros) with the grid of commit c2a992c: the grid of run
final-03 plus M5 straps every 2.16 um and M6 straps every 2.7 um over each
macro and its halo (run irdrop-06). ``make checks`` and ``make checks-bad``
ran on its result, and ``make early`` (sign-off's early run), ``make check-floorplan``
and ``make equivalence-place`` on its placement.
The whole sign-off command ran on it as run signoff-04. This is the layout of
the RTL freeze.

::

    router violations: 0 (route and ECO), 643,162 um of wire
    final slow setup_wns 47.3 setup_tns 0.0 hold_wns 24.4 hold_tns 0.0
    final fast setup_wns 291.7 setup_tns 0.0 hold_wns 10.0 hold_tns 0.0
    PASS insertion 315.0 ps, skew 62.2 ps on clk at the slow corner, macro clock pins included
    PASS gated share 99.9% is at least 90%
    PASS SLVT share 0.0% is at most 25%
    PASS utilization 53.9% is within 3 points of 54%
    PASS idle 8.5% and quarter 36.6% of full load   (15.48, 5.67 and 1.32 mW)
    PASS every SRAM enable has its access   (full, quarter and idle runs)
    SCAN PASS: 9 chains flushed
    RESET PASS: control outputs known from cycle 16 of reset to cycle 800
    PASS sources: 198 feed points in signoff/iodc.toml match the layout
    early sign-off on the placed DEF: lock and placement (taps) passed
    check_floorplan: all passed

The equivalence check proved the placed netlist equal to the RTL in
functional mode (``scan_en`` held at 0, scan outputs left out), every output
and register agreeing. Each own check also failed on its planted fault. The outline is unchanged:
die 266.76 by 134.46 um (35,869 um2), core 264.60 by 132.30 um. Power figures
are standard-cell power at TT over the bench's window on the final netlist and
rest on typical-only SRAM views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - final-02
     - final-03
     - final-04
   * - setup slack at SS, hold slack at FF (ps, flow)
     - +33.5, +9.5
     - +31.7, +10.0
     - +47.3, +10.0
   * - insertion, skew (ps)
     - 334.0, 73.9
     - 318.9, 57.9
     - 315.0, 62.2
   * - utilization
     - 54.1%
     - 54.0%
     - 53.9%
   * - full, quarter, idle power at TT (mW)
     - 15.73, 6.03, 1.54
     - 15.71, 5.82, 1.44
     - 15.48, 5.67, 1.32

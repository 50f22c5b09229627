final-02: outline sized from the routed area
============================================

Run final-01 and the layout of run signoff-01 ended at 57.4% utilization, because the trees and about
2,400 hold buffers added 2.6 points after placement. The floorplan's cell budget was therefore taken
from the routed cell area (11,400 um2), which gives a core of 264.60 by 132.30 um in a die of 266.76 by
134.46 um. ``make final`` then ran from a clean build folder on the RTL of commit adea97d (61,927
synthesized cells), and ``make checks`` on its result.

::

    outline: macros 7491 um2, core 264.60 x 132.30 um, 490 rows of 4900 sites
    final slow setup_wns 33.5 setup_tns 0.0 hold_wns 32.3 hold_tns 0.0
    final fast setup_wns 278.8 setup_tns 0.0 hold_wns 9.5 hold_tns 0.0
    PASS insertion 334.0 ps, skew 73.9 ps on clk at the slow corner, macro clock pins included
    PASS gated share 99.9% is at least 90%
    PASS SLVT share 0.0% is at most 25%
    PASS utilization 54.1% is within 3 points of 54%
    PASS idle 9.8% and quarter 38.3% of full load
    PASS every SRAM enable has its access   (full, quarter and idle runs)
    SCAN PASS: 9 chains flushed
    RESET PASS: control outputs known from cycle 16 of reset to cycle 800

.. list-table::
   :header-rows: 1

   * - Figure
     - final-01 (57.4% layout)
     - final-02
   * - utilization
     - 57.4%
     - 54.1%
   * - setup slack at SS (ps)
     - +45.7
     - +33.5
   * - hold slack at FF (ps)
     - +9.4
     - +9.5
   * - insertion, skew (ps)
     - 320.5, 51.4
     - 334.0, 73.9
   * - full, quarter, idle power at TT (mW)
     - 15.81, 5.98, 1.47
     - 15.73, 6.03, 1.54

The wider core costs 12 ps of setup slack and 22 ps of skew, both inside their limits. Power is
standard-cell power at TT over the bench's window on the final netlist with extracted wires, and, like
every path that touches an SRAM, rests on typical-only SRAM views, so these figures are estimates. The
sign-off command has not yet run whole on this layout; its power and IR checks were started on it.

First layout of the full flow to the hand-off views
===================================================

``make final`` from a clean build folder on the RTL of 08:55 (61,973 synthesized cells, 13,561
registers, TABLE_DEPTH 32 with a main pool of TABLE_DEPTH + 14 and bank queues of 8), with the
floorplan that puts both macro rows on the M4 pitch. Synthesis to the final views took 7.5 minutes
on 8 threads. The stages reported, on estimated wires up to global routing and extracted wires after
it (ps)::

    6_cts slow setup_wns 42.8 ... fast hold_wns 7.5       2,365 hold buffers
    7_route_extracted slow setup_wns 45.7 ... fast hold_wns 7.4    router_violations 0
    8_eco_modes shift_fast hold_wns -2.5
    8_eco_after slow setup_wns 45.9 ... fast hold_wns 9.4 ... shift_fast hold_wns 9.0
    final slow setup_wns 45.7 setup_tns 0.0 ... fast hold_wns 9.4 hold_tns 0.0

The scan_en tree took 13,966 pins, the clock tree reached 13,481 sinks of clk with the twelve macro
clock pins on the register tree, 87 ungated clock nets got double spacing and 423 upper clock nets
were kept to M5 to M7.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Result
   * - clock insertion at SS, macros included
     - 320.5 ps
     - 350 ps
     - pass
   * - clock skew at SS, macros included
     - 51.4 ps
     - 80 ps
     - pass
   * - flip-flops behind clock gates
     - 99.9%
     - at least 90%
     - pass
   * - SLVT cells
     - 0%
     - at most 25%
     - pass
   * - utilization (cells and macros over the core)
     - 57.4%
     - 54% within 3 points
     - fail
   * - idle standard-cell power
     - 1.47 mW, 9.3% of 15.81 mW
     - at most 15%
     - pass
   * - quarter-load standard-cell power
     - 5.98 mW, 37.8% of 15.81 mW
     - at most 40%
     - pass
   * - SRAM enables against accesses, three runs
     - every enable with its access, none at idle
     -
     - pass
   * - scan shift, nine chains, 13,553 scan flops
     - 257 bits of each chain out as shifted in
     -
     - pass
   * - four-state reset, control outputs
     - none unknown from the middle of reset
     -
     - pass

The power figures come from the bench's runs of design.json (full load at 1.000 requests a cycle,
quarter load at 0.312) on the final netlist, over each run's window, at the typical corner on
extracted wires; the SRAMs' own power is left out. Utilization rose from 54.8% after placement to
57.4% with the clock tree, the scan_en tree, 2,365 hold buffers at the tree stage and the ECO's
hold buffers, so the outline holds fewer cells than the floorplan budget now allows for.

Sign-off on this layout (placement, macros, electrical, slack, routing and clocks groups) passed
every item, with setup and hold in both modes at SS, TT and FF, no router marker, open or short, and
the port registers near the mean clock arrival::

    PASS  slack        42 of 42 items passed, 989 s
    PASS  electrical   13 of 13 items passed, 984 s
    PASS  routing      6 of 6 items passed, 1482 s
    PASS  clocks       16 of 16 items passed, 2871 s
    figures: ... cell_area_um2=11307 wire_length_um=6.4845e+05 period_ns=1.176
    setup_slack_ns=0.05609 hold_slack_ns=0.00881

The other groups (function, logic, grid, power, drop, decks and project) were not run here.

A trial on the same database with the macros' clock 40 or 50 ps ahead of the registers, in place of
30, added 2,316 and 2,356 hold buffers and raised the skew to 69.9 and 88.9 ps, so the advance stays
at 30 ps.

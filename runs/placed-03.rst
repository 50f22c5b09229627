placed-03: table depth 32 on the outline of placed-02
=====================================================

The RTL moved to a table depth of 32, which took the synthesized netlist from
64,869 to 56,685 cells and from 13,731 to 12,185 registers. Laid out on the
core of run placed-02 (267.84 by 133.92 um), it met the clock and routed
globally with 2 tracks of overflow, but the core was now too large for it::

    figure wns_ps 65.7
    Design area 17165 um^2 48% utilization.
    FAIL utilization: 47.9% (cells 9674 um2, macros 7491 um2, core 35869 um2), target 54% within 3 points

The standard-cell budget was set again from this run's placed cell area, 9,670
um2, and the same 730 um2 for the hold buffers and clock tree: 10,400 um2,
which gives a core of 257.04 by 128.52 um (run placed-04). Nothing else
changed. No picture was kept of this run.

placed-01: first placement on the planned outline
=================================================

The first full netlist (RTL of 05:38, ``TABLE_DEPTH`` 48) was synthesized,
floorplanned on the outline of the plan, given its power grid and scan chains,
and placed with repair. The outline came from the plan's standard-cell budget of
8,500 um2 and the 7,491 um2 of the ten macros at 54% utilization, which gave a
core of 243.00 by 121.50 um.

Synthesis counted far more than the plan's estimate of 48,000 cells and 9,000
flops::

    Note: [FLOW-040] 64410 cells, 13675 of them registers, area 16605.4; the clock of 1176 ps is met with 0 ps to spare
    synth_cells 64410 logic_cells 64106 register_cells 13675 macro_cells 10

Placement met the clock, but the cells filled the core far beyond the target::

    worst slack max 65.9
    tns max 0.0
    Design area 18657 um^2 63% utilization.
    FAIL utilization: 63.2% (cells 11167 um2, macros 7491 um2, core 29524 um2), target 54% within 2 points

A trial global route left 39 tracks of overflow, with the tightest spot at the
mouth of the bank region beside T2::

    [INFO GRT-9038] Overflow: 39 tracks on 39 gcell edges, 39 edges short of tracks.
    [INFO GRT-9011] Tightest area (185.8, 41.0) (188.1, 43.3) um: 136% of what detailed routing can fill; 2.9% of the die is above 100%.

The sign-off command's early run passed the lock, taps, exceptions and
unconstrained-endpoint checks, and failed ``sdc``: port delays stood on scan
ports in functional mode and on the functional ports in shift mode, where the
limits give no budget.

Cause and fix
-------------

The standard-cell budget of the plan is too small for this RTL: scan flops alone
take 13,667 x 0.36 um2, against the 9,000 of the plan. The core was therefore
sized again from this run's placed cell area (11,170 um2, taps included) and 730
um2 for the hold buffers and clock tree still to come, 11,900 um2 in all, which
gives a core of 267.84 by 133.92 um (run placed-02). The placement rules of the
plan (tag SRAMs on the north edge with 45 um bank regions, state SRAMs and queue
register files on the south edge) were kept unchanged.

The early run's ``sdc`` failure is taken up in run placed-02.

Not checked
-----------

Nothing was routed, so no DRC count exists. Hold was read at the slow corner
with ideal clocks only (+6.6 ps), which says nothing of hold at the fast corner.
The synthesis FLOW-040 estimate left no slack, and its latest path ran from the
writeback queue's read pointer to a bank queue's clock gate enable.

.. image:: placed-01.png
   :alt: placed design on the planned outline

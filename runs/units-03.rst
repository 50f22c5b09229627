units-03: cells of each unit in release 2.1
===========================================

``make unit-cells`` synthesized release 2.0's RTL (commit 83c4d1d, unchanged
in release 2.1) with release 2.1's synthesis settings: the small-drive cells
freed and high effort. The units are kept apart and optimized across their
borders, as in run units-02. The netlist is only counted.

::

    synth_cells 71459 logic_cells 71265 register_cells 13698 macro_cells 10

The flat synthesis of the layout has 70,933 standard cells (70,179 in release
2.0). The areas are those of the synthesis report (Liberty), with the macros
taken off.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, release 2.0 (units-02)
     - Cells, release 2.1
     - Area, release 2.0 (um2)
     - Area, release 2.1 (um2)
   * - ``iodc_txn_table``
     - 38,041
     - 38,252
     - 5,125.9
     - 4,401.1
   * - ``iodc_tag_bank`` (each of 4)
     - 4,924 to 4,993
     - 5,187 to 5,214
     - 669.1 to 673.1
     - 591.8 to 594.4
   * - ``iodc_snoop_if``
     - 3,793
     - 3,496
     - 623.2
     - 571.8
   * - ``iodc_req_queue``
     - 2,711
     - 2,879
     - 459.9
     - 430.4
   * - ``iodc_regs``
     - 1,699
     - 1,729
     - 246.3
     - 225.4
   * - ``iodc_dispatch``
     - 1,416
     - 1,326
     - 132.6
     - 101.8
   * - ``iodc_home_if``
     - 896
     - 877
     - 165.1
     - 155.4
   * - ``iodc_mbist``
     - 783
     - 751
     - 93.5
     - 83.1
   * - ``iodc_apb_if``
     - 516
     - 489
     - 78.6
     - 74.6
   * - ``iodc_cmp_arb``
     - 307
     - 304
     - 55.0
     - 52.0
   * - ``iodc`` (top level)
     - 468
     - 536
     - 60.0
     - 42.2
   * - total
     - 70,441
     - 71,459
     - 9,723.2
     - 8,510.3

The cell counts barely move, since the small-drive cells replace others one
for one or nearly so, but the area of every unit falls, the table's most
(725 um2, 14%). The count stays within the ceiling of 96,000.

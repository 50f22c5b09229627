units-01: cells of each unit at the chosen table depth
======================================================

``make unit-cells`` synthesized the RTL of commit 18fdfa3 (``TABLE_DEPTH``
32) with the ten units of the specification kept apart and optimized across
their borders, so that the cell count of each unit could replace the plan's
estimates at a depth of 48. The netlist is only counted. The flat synthesis of
the layout (run final-04) has 62,388 cells with the ten macros (62,378
standard cells); with the units kept there are 64,560, 3.5% more, because logic is no longer merged across the borders.

::

    synth_cells 64560 logic_cells 64410 register_cells 13574 macro_cells 10

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned (depth 48)
     - Synthesized (depth 32)
   * - ``iodc_txn_table``
     - 29,000
     - 33,654
   * - ``iodc_tag_bank`` (each of 4)
     - 1,800
     - 4,897, 4,914, 4,948, 4,972
   * - ``iodc_snoop_if``
     - 2,500
     - 3,603
   * - ``iodc_req_queue``
     - 2,200
     - 2,525
   * - ``iodc_regs``
     - 3,500
     - 1,683
   * - ``iodc_home_if``
     - 2,500
     - 892
   * - ``iodc_mbist``
     - 2,000
     - 785
   * - ``iodc_dispatch``
     - 2,000
     - 767
   * - ``iodc_apb_if``
     - 600
     - 516
   * - ``iodc_cmp_arb``
     - 1,000
     - 308
   * - ``iodc`` (top level)
     -
     - 96
   * - total
     - 52,500
     - 64,560

The table and the banks grew past the plan because the pool has
``TABLE_DEPTH`` + 14 entries and each bank queue holds 8 whole requests, both
needed for one request a cycle (review row CH-4). The four banks are built as
separate variants and differ by up to 75 cells. The specification's unit table now gives these counts.

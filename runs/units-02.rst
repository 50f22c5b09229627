units-02: cells of each unit in release 2.0
===========================================

``make unit-cells`` synthesized the release 2.0 RTL of commit 83c4d1d with
the ten units of the specification kept apart, as run units-01 did for
release 1.0, to show where the new logic went. The netlist is only counted.
The flat synthesis of the layout has 70,179 standard cells (70,189 with the
ten macros) against 62,378 in release 1.0; with the units kept there are
70,431 standard cells.

::

    synth_cells 70441 logic_cells 70186 register_cells 13698 macro_cells 10

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.0 (units-01)
     - Release 2.0
     - Change
   * - ``iodc_txn_table``
     - 33,654
     - 38,041
     - +4,387
   * - ``iodc_tag_bank`` (each of 4)
     - 4,897 to 4,972
     - 4,924 to 4,993
     - +21 to +46
   * - ``iodc_snoop_if``
     - 3,603
     - 3,793
     - +190
   * - ``iodc_req_queue``
     - 2,525
     - 2,711
     - +186
   * - ``iodc_regs``
     - 1,683
     - 1,699
     - +16
   * - ``iodc_dispatch``
     - 767
     - 1,416
     - +649
   * - ``iodc_home_if``
     - 892
     - 896
     - +4
   * - ``iodc_mbist``
     - 785
     - 783
     - -2
   * - ``iodc_apb_if``
     - 516
     - 516
     - 0
   * - ``iodc_cmp_arb``
     - 308
     - 307
     - -1
   * - ``iodc`` (top level)
     - 96
     - 468
     - +372
   * - total
     - 64,560
     - 70,441
     - +5,881

Most of the growth is the table's second claim port: each of the 46 main
entries selects its request fields from the general or the writeback claim,
the free-entry finder looks for the highest free entry beside the lowest, and
each recall entry compares the writeback head's line as well as the general
head's. Dispatch decodes both heads and compares both with the victims in
C5, and the top level selects each bank's operation from the two dispatch
ports. The snoop interface gained the request slot of ECO 1 with its
registered OR, each bank the register that reports a held queue head, and
the request queue the order count of every writeback and the GQ_PEAK
register. The count is within the ceiling of 96,000, and the layout stays
in the frozen outline (utilization in the release run).

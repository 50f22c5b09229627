Clock tree buffers and clusters
===============================

Run on the placed database of run placed-01 (64,410 synthesized cells, 13,675 registers), clock tree stage only,
slow corner, estimated wires with the tree priced on M5.

The first tree used BUFx8, BUFx12f and BUFx16f with clusters of 24 sinks over at most 24 um. Its
latest register was at 340 ps against the 350 ps limit::

    [INFO CTS-0100]  Leaf buffers 1930
    [INFO CTS-0102]  Path depth 7 - 9
    [INFO CTS-0901]  Latency 272.9 - 294.6 ps, skew 21.7 ps
    insertion_max 340.1

The path report of that register shows three buffer levels below its clock gate, with BUFx8 leaves
taking 47 ps each. Most clock gates drive a few dozen registers or fewer, so every gate got a
subtree of weak leaves. Stronger cells and larger clusters were tried:

.. list-table::
   :header-rows: 1

   * - Variant
     - Cells
     - Cluster
     - Leaf buffers
     - Insertion (ps)
     - Skew (ps)
   * - first
     - BUFx8, BUFx12f, BUFx16f
     - 24 sinks, 24 um
     - 1930
     - 340.1
     - 29.0
   * - a
     - BUFx12f, BUFx16f, BUFx24
     - 32 sinks, 40 um
     - 1339
     - 317.4
     - 33.0
   * - b
     - BUFx8, BUFx12f, BUFx16f
     - 40 sinks, 50 um
     - 1129
     - 351.0
     - 36.3
   * - c
     - BUFx16f, BUFx24
     - 32 sinks, 40 um
     - 1289
     - 329.6
     - 32.5
   * - d
     - BUFx12f, BUFx16f, BUFx24
     - 28 sinks, 32 um
     - 1561
     - 325.4
     - 31.1

Variant a was taken into the clock tree stage. Insertion and skew here include the 5% late derate of
the constraints and the macro clock pins. After timing repair variant a gave setup +52.8 ps at the
slow corner and hold +10.0 ps at the fast corner. Variants c and d were stopped after the tree was
built, so their slack was not measured.

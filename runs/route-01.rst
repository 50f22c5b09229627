Global route overflow on the placement of run placed-01
=======================================================

Route stage on the clock tree database of run cts-02 (placement placed-01, 64,410 synthesized cells). Global
routing stopped with overflow, and the stage ended before detailed routing::

    [WARNING GRT-9012] 2% of the die asks for more than detailed routing can fill, up to 142% near
    (182.4, 41.0) um.
    [INFO GRT-1286] Routing has little room in the area from (0.0, 0.0) to (169.3, 123.7) um:
    1614 nets must cross its edge, and at these settings the router counts 1963 tracks across it.
    [ERROR GRT-0116] Global routing finished with congestion.

The crowded gcells lie in the top row of the die at x 178 to 180 um, in the bottom row at x 190 um,
and under the third tag SRAM at (187 to 190, 43 to 44.5) um. Two route settings were tried on the
same database, stopping after global routing:

.. list-table::
   :header-rows: 1

   * - Setting
     - Worst gcell
     - Result
   * - adjustment 0.25, clock trunk on M5 to M7 with double spacing
     - 142% near (182.4, 41.0)
     - overflow
   * - adjustment 0.15
     - 146% near (185.8, 41.0)
     - overflow
   * - clock on M4 to M7, no double spacing
     - 141% near (180.1, 38.8)
     - overflow

Neither helped, so the cause lies in the placement: logic packed at the tag SRAMs' pin edges and in
the channels under them. The placement of run placed-04 (57,031 cells) routes globally with no overflow
under the same route settings.

Routing and ECO timed with ideal clocks
=======================================

Route, ECO and final stages on the clock tree database of the placement of run placed-04 (57,031 synthesized
cells). The routing and ECO stages read the constraints before setting that the tree was built, so
the constraints left the clocks ideal and the port delays counted from the ideal edge. Their repairs
and reports then saw no clock skew. The final stage, which sets it, reported::

    final slow setup_wns 1.2 setup_tns 0.0 hold_wns 18.8 hold_tns 0.0
    final fast setup_wns 317.7 setup_tns 0.0 hold_wns -2.7 hold_tns -6.7

against the routing stage's own ``7_route_extracted slow setup_wns 72.8`` and ``fast hold_wns 11.2``.
Both stages now set the flag before reading the database and its constraints.

.. list-table::
   :header-rows: 1

   * - Stage (extracted)
     - Setup slow (ps)
     - Hold fast (ps)
   * - route, ideal clocks
     - +72.8
     - +11.2
   * - final of that route
     - +1.2
     - -2.7
   * - route, propagated clocks
     - +27.6
     - +4.9
   * - ECO and final of that route
     - +27.6
     - +10.0

The ECO of the second run repaired hold with a 5 ps margin and added 1,326 buffers for ends that
already met hold. The ECO margins are now 0, so that it repairs only what fails. In both runs the ten
macros of that placement were half a track off the M4 grid, and they were moved up by 24 nm in a
copy of the clock tree database so that detailed routing could reach their pins; the figures above
rest on that copy.

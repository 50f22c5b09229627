Clock layers
============

Route stage on the clock tree database of run power-01. The plan routes the clock on M5 to M7.
The routing layers of the stage hold the clock to M5 to M7 only where a net reaches no register or
macro clock pin, and the router counts the clock gates' clock pins as such pins, so most of the
ungated tree was free to use M2 to M4. A hook of the route stage now keeps every clock net that
drives buffers, clock gates or the macros' clock buffers on M5 to M7 (420 nets); the nets into
register pins stay free, since they end on M1 pins in every row. Wire of clock nets by layer, from
the final DEF:

.. list-table::
   :header-rows: 1

   * - Nets
     - M2 to M4
     - M5 to M7
   * - ungated, before
     - 28%
     - 72%
   * - ungated, with the hook
     - 14%
     - 85%
   * - behind the clock gates, before and after
     - 52%
     - 48%

What stays on M4 lies at the clock gates' and buffers' pins. The layout routed with no router
violation, and the final stage read setup +35.0 ps at the slow corner and hold +9.5 ps at the fast
corner; the clock check read 304.3 ps of insertion and 65.1 ps of skew. The SRAMs were moved onto
the M4 tracks in a copy, as in run power-01.

Sign-off timed this layout with the constraints of 08:30, whose shift mode bounds both crossings by
one shift period: ``PASS  slack        42 of 42 items passed``, setup and hold in both modes at
SS, TT and FF on its own extraction, with the note that paths through the SRAMs rest on their
typical-only views.

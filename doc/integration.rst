Kermesite-IODC integration notes
================================

Kermesite-IODC is placed six times in the CPU, once for each I/O stack,
between the stack's root ports to the south and its mesh stop to the north.
It is a flat ASAP7 block with ten SRAM macros, a rectangle twice as wide as
tall at 54% utilization. The die is 266.76 by 134.46 um (35,869 um2) with a
core of 264.60 by 132.30 um. The outline is frozen with the RTL (derived in
the Kermesite-IODC specification, section Floorplan), and the routed block
of run final-04 fills 53.9% of the core. The ports, messages, registers and the neighbours'
obligations are given in the Kermesite-IODC interface.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Contents
   * - GDS
     - layout of the routed block with the standard cells merged
   * - LEF
     - abstract with the outline, signal pins on their edges, VDD and VSS
       pins on the M9 mesh, and obstructions on every layer over the core
   * - Liberty
     - timing model of the ports at the slow, typical and fast corners in
       mode ``func``
   * - Netlist
     - gate-level Verilog of the routed block with its scan chains
   * - SPEF
     - extracted parasitics of the routed block for each corner
   * - SDC
     - one file for each mode, ``func`` and ``shift``, arranged by clock and
       interface

The macros have abstract and typical-only timing views. Slow-corner timing
through them is derated by 10% instead of 5%, and every figure in the
Liberty model or a timing report that rests on them is an estimate.

Clocks and budgets
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 56

   * - Clock
     - Functional
     - Scan shift
     - At the boundary
   * - ``clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - south edge centre, insertion delay at most 350 ps and skew at most
       80 ps inside the block, macro clock pins included
   * - ``pclk``
     - 5.0 ns (200 MHz)
     - 10 ns
     - west edge, asynchronous to ``clk``

Both clocks carry 35 ps setup and 8 ps hold uncertainty. Every crossing
between ``clk`` and ``pclk`` lies inside the block behind its own
synchronizers, and the chip needs no constraint between the two clocks for
it.

Port budgets are counted from the mean clock arrival at the block's
registers, input and output alike, with a minimum of 0 ps. They assume that
the flops of the I/O stack and of the mesh stop that meet the port registers
have clock trees balanced to the same figure as the block's.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Ports
     - Budget
     - Note
   * - ``ios_*``
     - 470 ps
     - ``ios_cmp_ready`` is not registered and uses all of the cycle that
       the budget leaves
   * - ``snp_*``, ``hom_*``
     - 640 ps
     - the mesh stop is the farther neighbour
   * - ``apb_*``
     - 2.0 ns on ``pclk``
     -
   * - ``scan_*``
     - 2.0 ns in mode ``shift``
     - ``scan_en`` is timed at 100 MHz
   * - ``rst_n``, ``presetn``
     - asynchronous
     - synchronized inside the block
   * - ``test_mode``
     - static
     - 0 in mode ``func``, 1 in mode ``shift``

Port timing assumes a ``BUFx2_ASAP7_75t_R`` driving every input and a 5 fF
load on every output.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 16 66 10

   * - Edge
     - Pins
     - Count
   * - south, centre
     - ``ios_req_*``, ``ios_cmp_*``, ``clk``, ``rst_n``
     - 102
   * - north, centre
     - ``snp_*``, ``hom_*``
     - 192
   * - west, below T0
     - ``apb_*``, ``pclk``, ``presetn``, ``scan_en``, ``scan_in``,
       ``scan_out``, ``test_mode``
     - 103

Signals are routed inside the block on M1 to M7, and M8 and M9 carry power
only. The chip can route no signal over the block.

Power
-----

The block has one supply, VDD, and its ground, VSS. Its grid has M1 and M2
followpins, M5 and M6 straps (denser over the SRAMs), thin M7 straps between
the signal tracks, and M8 and M9 meshes that meet the bumps. The
bumps lie on a 50 um grid over the whole outline, offset 25 um from the die's
lower-left corner, VDD where the two grid indices sum to an even number and
VSS elsewhere. On the frozen outline that is fifteen bumps, eight VDD and
seven VSS.
For the drop analysis each bump feeds its rail's M9 straps at every crossing
with the rail's M8 straps within a 20 um square centred on the bump.

The block's static drop is limited to 3% of the supply on each rail at 1.25
times full-load power, which is 2.4% at full-load power, measured from the
bump feed points. Drop in the bumps and the package is outside this figure
and is the chip's share. The SRAM figures used for the drop analysis are 4.0
mW for each 256x128 tag macro, 1.5 mW for each 256x32 state macro and 1.2 mW
for each 64x64 register file, all at the full access rate. Every drop figure
that rests on them is an estimate.

Reset and link reset
--------------------

``rst_n`` must reach the block, the I/O stack and the mesh stop together,
because it is the link reset of all three channels. Each neighbour clears its
side of the channels with it, drops every transfer in flight, drives no valid
while it is asserted and returns no credit before the fourth ``clk`` edge
after it rises. The I/O stack drops its ownership of every line tracked
through the block, since the block loses every ownership record. ``clk``
must run while ``rst_n`` is asserted, because the block's flip-flops take a
synchronous reset. After ``rst_n`` rises the block clears its directory for
256 cycles before it opens its ports and returns its initial credits.

``presetn`` resets only the APB bridge and may be asserted alone at any
time. With ``test_mode`` at 1 the reset ports drive the block's synchronous
resets directly, past the synchronizers, so that the tester controls them.

area-01: standard-cell area of release 2.0 by cause
===================================================

Release 2.0 (run signoff-13, commit d36dc5c, RTL freeze 83c4d1d) places
12,407.4 um2 of standard cells and taps in the frozen core of 35,006.6 um2,
beside 7,490.6 um2 of macros: 56.84% utilization, the same figure as the
sign-off command's ``utilisation_pct``. The specification's 54.0% allows
11,413.0 um2, so 994.4 um2 (8.0%) has to go.

``scripts/area_by_cause.py`` split the area on the working build of that
release, the layout that run trial-r20-2 signed off with the same utilization
as signoff-13. It reads the synthesized netlist, the DEF of each stage and the final
netlist, and traces every final instance to the step that made or resized it.
Areas are LEF sizes. Fill and decap cells are left out and taps are counted, as
the utilization figure does.

``make area-report`` runs the script on a build and writes
``build/final/area_by_cause.txt``.

Area by cause
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 44

   * - Cause
     - Cells
     - Area (um2)
     - Cell types
   * - Synthesized logic gates
     - 56,172
     - 5,750.9
     - AO32x1 13,344, INVx1 10,487, AO21x1 3,627
   * - Synthesized registers and clock gates
     - 14,007
     - 4,078.5
     - DFFHQNx1 13,524, ICGx1 303, DFFHQNx2 75
   * - Scan flops (each register swapped to its scan twin)
     - (13,696)
     - +998.4
     - DFFHQNx1 (0.292 um2) to SDFHx1 (0.365 um2)
   * - Placement and setup repair buffers
     - 6,616
     - 514.8
     - INVx1 1,682, BUFx3 1,129, INVx2 869
   * - Clock tree buffers
     - 1,444
     - 398.0
     - BUFx12f 1,299, BUFx24 106, BUFx16f 29
   * - Hold buffers
     - 4,645
     - 374.7
     - BUFx2 3,409, BUFx4 1,236
   * - Taps (tap and end cells)
     - 5,246
     - 153.0
     - TAPCELL 5,246
   * - Register sizing after the swap
     - 
     - +57.2
     - 
   * - Gate sizing in repair
     - 
     - +43.7
     - 
   * - Design repair buffers (slew, capacitance, fan-out)
     - 335
     - 36.7
     - BUFx3 120, BUFx6f 50, BUFx2 26
   * - Port buffers
     - 394
     - 29.7
     - BUFx2 360, BUFx4 28
   * - Scan enable tree
     - 198
     - 21.1
     - BUFx3 77, BUFx4f 41, BUFx6f 23
   * - Tie cells
     - 142
     - 6.2
     - TIEHIx1 83, TIELOx1 59
   * - Synthesized cells removed in repair
     - -758
     - -55.5
     - 
   * - Total
     - 88,441
     - 12,407.4
     - 

Timing-driven global placement keeps the buffers of its own design repair,
which carry the ``rebuffer`` names of setup repair, so the two are counted
together. The split by stage shows where they came in:

.. list-table::
   :header-rows: 1

   * - Stage
     - Added
     - Area after (um2)
   * - taps
     - 5,246 taps and end cells, 153.0 um2
     - 9,982.4
   * - scan
     - every register swapped to its scan twin, +998.4 um2
     - 10,980.2
   * - placement
     - 7,432 repair buffers (561.8 um2), 394 port buffers, 142 tie cells; 652
       synthesized cells removed
     - 11,563.6
   * - clock tree
     - 1,444 tree buffers (398.0), 2,773 hold buffers (214.4), 198 scan
       enable buffers (21.0), 772 repair buffers (77.7); the scan enable
       tree replaced 1,299 repair buffers (122.7)
     - 12,195.6
   * - global route
     - 1,566 hold buffers (117.5), sizing +60.7
     - 12,382.9
   * - ECO on extracted wires
     - 306 hold buffers (22.3)
     - 12,407.4

Synthesized netlist
-------------------

The flat netlist has 70,179 standard cells of 9,829.4 um2 (LEF sizes):
56,172 gates of 5,750.9 um2 and 13,704 registers with 303 clock gates of
4,078.5 um2. Synthesis rates it at 5 ps of slack at the clock by its estimate
of the layout. ``make unit-cells`` builds the same RTL with the ten units kept
apart (70,441 cells, Liberty areas, macros taken off):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Standard-cell area (um2)
   * - ``iodc_txn_table``
     - 38,041
     - 5,125.9
   * - ``iodc_tag_bank`` (4, each)
     - 4,924 to 4,993
     - 669.1 to 673.1
   * - ``iodc_snoop_if``
     - 3,793
     - 623.2
   * - ``iodc_req_queue``
     - 2,711
     - 459.9
   * - ``iodc_regs``
     - 1,699
     - 246.3
   * - ``iodc_home_if``
     - 896
     - 165.1
   * - ``iodc_dispatch``
     - 1,416
     - 132.6
   * - ``iodc_mbist``
     - 783
     - 93.5
   * - ``iodc_apb_if``
     - 516
     - 78.6
   * - ``iodc`` (top level)
     - 468
     - 60.0
   * - ``iodc_cmp_arb``
     - 307
     - 55.0

Hold buffers by endpoint
------------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Cells
     - Area (um2)
   * - Scan links (a flop's output into the next flop's scan input)
     - 4,053
     - 322.6
   * - Port registers behind inputs
     - 474
     - 43.2
   * - SRAM inputs
     - 0
     - 0
   * - Others
     - 118
     - 8.8

No SRAM input needs a hold buffer. The macros take their clock 30 ps ahead
of the registers' mean arrival (run cts-02), which covers the 50 ps hold of
their inputs. A scan link has no logic, but the scan flop's clock to output
at FF (29 ps and more for SDFHx1) against its scan input's hold (-4 to
-12 ps) and the 8 ps hold uncertainty leaves some 20 ps for skew. The chains
are stitched by location before the tree is built, so a link often joins two
leaf nets of the tree, and the tree's skew of up to 60 ps then needs one to
several buffers on the link.

Repair buffers by driver
------------------------

The 6,874 repair buffers of all kinds (543.4 um2, hold and clock buffers not
included) hang on 2,445 nets. Most are nets of many loads, whose buffers
synthesis leaves to the layout, as its log says: in trial E1 of run area-02,
2,136 of the 2,975 design repair buffers of placement (the scan enable's
left out) were on nets of 17 loads or more in the synthesized netlist.
Grouped by the driver of the net:

::

    tree gate INVx1: 948 buffers 59.2 um2 on 442 nets
    tree register g_bank[].u_bank.c5_event[]$_DFF_P_: 773 buffers 52.8 um2 on 274 nets
    tree register u_req_queue.buffer[][]$_DFFE_PP_: 418 buffers 39.2 um2 on 47 nets
    tree gate INVx2: 514 buffers 37.0 um2 on 209 nets
    tree scan enable tree: 310 buffers 33.0 um2 on 79 nets
    tree register g_bank[].u_bank.c4[]$_DFF_P_: 350 buffers 26.9 um2 on 105 nets
    tree register u_snoop_if.snp_s1_addr[]$_DFF_P_: 331 buffers 22.1 um2 on 114 nets
    tree port buffer of scan_en: 190 buffers 21.4 um2 on 1 nets
    tree register u_req_queue.wq_req[]$_DFFE_PP_: 228 buffers 19.1 um2 on 48 nets
    all: 6874 buffers 543.4 um2 on 2445 nets

The named registers are the address fan-outs into the table entries: each
bank's C5 event (line and victim, into every entry's match and claim), the
inbound request at the queue's port and the writeback head (the fields of the
two claim ports), and the four copies of the snoop address (into every
entry's match). No single tree is large; the area is spread over the whole
table.

Margins of repair
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Reason
   * - placement
     - 0
     - none
     - The repair adds 1 to 1.5% of the period on its own for the wires to
       come; hold is left to the tree.
   * - clock tree
     - 15
     - 5
     - Setup read 44 ps worse at global route than after the tree (39.1 to
       -5.1 ps at SS). The 5 ps of hold covers what global routes add before
       their own repair.
   * - global route
     - 10
     - 8
     - Extraction read setup 6.5 ps better than global routes and hold at FF
       2.5 ps worse (9.7 to 7.2 ps).
   * - ECO on extracted wires
     - 0
     - 0
     - Extraction here reads as sign-off does (hold at FF 9.0 ps functional
       and 8.4 ps in shift mode against sign-off's 8.4 ps), so the ECO
       repairs only what fails, in both modes.

The hold margins of the tree and global-route stages are more than sign-off
needs at the ends that the ECO would repair anyway. Global route found 233
ends under its 8 ps and added 1,566 hold buffers, most of them on scan links
with large skew.

Three largest causes
--------------------

1. Synthesized logic is mapped without the library's smallest inverting
   gates. The flow bars every cell whose name holds ``xp`` (NAND2xp33 at
   0.058 um2 against NAND2x1 at 0.087, AOI21xp33 at 0.073 against AOI21x1 at
   0.117, AOI22xp33 at 0.087 against AOI22x1 at 0.146), a list taken from the
   platform, which barred them for pin access in an earlier router. Nearly
   every AND-OR-invert function then becomes an AO cell and an inverter:
   AO32x1 (13,344 cells, 1,556 um2) and INVx1 (10,487 cells, 459 um2) are a
   third of the gate area.
2. The scan swap adds 998.4 um2 (0.073 um2 on each of 13,696 registers).
   Full scan is a requirement, and SDFHx1 is the kit's smallest scan flop, so
   this stays.
3. Repair, tree and hold buffers add 1,344 um2: placement and design repair
   551.5, the clock tree 398.0 (its leaf buffers are BUFx12f, the smallest
   cell in the tree's list, each driving 5 to 20 registers) and hold 374.7,
   of which 322.6 um2 are on scan links.

Taps add 153.0 um2. About half of them are end cells, which the tap command
places at both ends of every row piece beside the macros.

Not looked at
-------------

Power and the static drop of the split were not computed. The synthesized
area by unit comes from the build with the units kept apart, not from the flat
netlist.

area-02: trials of area recovery from release 2.0
=================================================

Each trial ran the layout from the floorplan to the final database on release
2.0's RTL, one change or a set at a time, at 8 threads, and was split by
``scripts/area_by_cause.py`` as in run area-01. Synthesis trials were judged
on the synthesized netlist first. Area is standard cells and taps in um2
(LEF sizes); utilization counts the 7,490.6 um2 of macros over the core of
35,006.6 um2, as sign-off does. Setup is at SS and hold at FF from the flow's
own extraction of the final database; the insertion and skew are the
flow's own report on ``clk``. None of these layouts went through sign-off.

Synthesis
---------

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 12 24

   * - Trial
     - Change
     - Cells
     - Area (um2)
     - Synthesis estimate
   * - release 2.0
     - 
     - 70,179
     - 9,829.4
     - met by 5 ps
   * - S1
     - area as the goal
     - 70,179
     - 9,829.4
     - the same netlist: area rated no better
   * - S2
     - registers free to be merged and recoded
     - 68,732
     - 9,669.1
     - met by 0 ps
   * - S3
     - high effort
     - 68,319
     - 9,705.6
     - met by 0 ps
   * - S4
     - inferred clock gates (4 bits or more)
     - 70,181
     - 9,843.9
     - met by 4 ps
   * - S5
     - small-drive cells (xp) freed
     - 72,045
     - 8,693.2
     - met by 5 ps
   * - S6
     - small-drive cells freed, high effort
     - 70,933
     - 8,661.9
     - met by 14 ps
   * - S7
     - as S6, and the x1p5 cells freed
     - 70,492
     - 8,629.7
     - met by 2 ps

S6 is taken. Freeing the xp cells is area-01's largest cause: the netlist now
uses OAI22xp33 (12,861), INVxp33 (5,681) and OAI21xp33 (5,534) where it had
AO32x1 and INVx1, for 1,167.5 um2 less. S2 merged the four copies of the
snoop address that the RTL keeps for fan-out and recoded the entries' state
registers, which the sign-off check of registers against the RTL cannot
follow, so it is not taken. S4's gates cost more than the multiplexers they
remove, and S7 gains 32 um2 for 12 ps of estimated slack.

Layout
------

All trials but E9 to E11 use release 2.0's synthesis.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 7 8 8 7 7 7 7

   * - Trial
     - Change
     - Area (um2)
     - Util. (%)
     - Hold buffers (um2)
     - Clock tree (um2)
     - Setup (ps)
     - Hold (ps)
     - Insertion (ps)
     - Skew (ps)
   * - release 2.0
     - 
     - 12,407.4
     - 56.84
     - 374.7
     - 398.0
     - 30.3
     - 9.0
     - 315.8
     - 60.8
   * - E1
     - placement keeps none of its timing-driven repair
     - 12,443.9
     - 56.95
     - 416.7
     - 405.3
     - 28.2
     - 9.0
     - 328.5
     - 60.7
   * - E2
     - E1, hold repair with delay cells
     - 12,356.0
     - 56.69
     - 324.7
     - 405.3
     - 51.1
     - 9.0
     - 328.3
     - 60.6
   * - E3
     - E1, taps every 50 um, BUFx6f leaf buffers
     - 12,260.7
     - 56.42
     - 383.4
     - 274.0
     - 37.7
     - 9.7
     - 322.1
     - 52.6
   * - E4
     - delay cells, chains re-stitched by leaf net
     - 12,128.3
     - 56.05
     - 89.2
     - 398.0
     - 44.4
     - 12.3
     - 316.7
     - 61.1
   * - E5
     - E4, taps every 50 um, BUFx6f leaf buffers
     - 11,918.3
     - 55.44
     - 78.5
     - 283.3
     - 28.1
     - 11.9
     - 329.8
     - 64.4
   * - E6
     - E5, slack spent on area in repair
     - 11,929.2
     - 55.47
     - 105.6
     - 269.6
     - 45.1
     - 11.8
     - 345.3
     - 55.1
   * - E7
     - E5, no end cells, BUFx4f leaf buffers
     - 11,919.2
     - 55.45
     - 113.9
     - 283.5
     - 48.3
     - 9.4
     - 348.1
     - 59.7
   * - E8
     - E5, placement density 0.75
     - 11,930.2
     - 55.48
     - 82.2
     - 239.9
     - 32.5
     - 10.2
     - 310.0
     - 57.3
   * - E9
     - E7 with synthesis S6
     - 10,910.8
     - 52.57
     - 93.8
     - 232.8
     - 68.9
     - 7.7
     - 329.8
     - 66.6
   * - E10
     - E9 with BUFx6f leaf buffers
     - 10,880.9
     - 52.48
     - 81.2
     - 242.6
     - 68.5
     - 10.6
     - 318.7
     - 55.9
   * - E11
     - E10 with taps every 25 um
     - 10,915.8
     - 52.58
     - 73.5
     - 247.2
     - 60.7
     - 8.3
     - 334.5
     - 56.7

Every trial routed with no router violation. The trials were also read at
placement and at global route, before routing; the decisive ones:

.. list-table::
   :header-rows: 1

   * - Trial
     - Placed area with macros (um2)
     - Setup at SS on global routes, before their repair (ps)
     - Hold at FF there (ps)
   * - release 2.0
     - 19,054
     - -5.1
     - -2.0
   * - E4
     - 19,054
     - -4.6
     - -0.5
   * - E5
     - 19,041
     - 10.4
     - 1.7
   * - E10
     - 18,018
     - 9.4
     - -3.7
   * - E11
     - 18,028
     - 27.3
     - 4.5

The placed area already showed the synthesis change (1,026 um2 less), while
the hold and tree changes, made behind placement, showed first in the tree
stage's report.

Placement's kept repair (E1) only moved the buffers from timing-driven
placement to the design repair that follows it: 3,342 buffers for 1,470 slew
and 73 capacitance violations, nearly as many as before, so that setting stays
as it was. The delay cells (E2) cut hold area by a fifth, but the scan links
still took most of it.

Re-stitching the chains after the tree (E4) is the hold fix. Each chain keeps
its flops, is walked leaf net by leaf net in the order in which the placed
walk first meets each leaf, and keeps its falling-edge flops first and no
synchronizer's first stage last. At the tree stage 497 hold buffers went in
where release 2.0 took 2,773, and the final layout has 977 on scan links
(57.4 um2) against 4,053; in E11 there are 857 (50.2 um2). The chains keep their lengths and polarities
(chains 0 and 4 of 1,700 flops true, the six others of 1,701 inverted, the
``pclk`` chain of 90 true).

BUFx6f leaf buffers took the tree from 398 to about 250 um2 with the
insertion within 350 ps. BUFx4f (E7) saved nothing, because the tree then
needed more leaves, and took the insertion to 348 ps, so BUFx6f stays.
Neither spending slack on area (E6) nor a denser placement (E8) gained
anything.

Taps every 50 um (E3, E5) saved only 20 um2. Without end cells (E7, E9,
E10) a count of the distances along each well on the tap stage's DEF found
places at the start of a row piece up to 50 um from a tap, over the 30 um that
sign-off allows. The same count for 30 um without end cells gave 30.0 um, and
for 25 um (E11) 25.0 um, with 2,629 taps against 5,246. E11 is the setting of
release 2.1, and sign-off's placement check judges its taps (run
signoff-14).

The weaker xp cells need more repair: placement and setup repair buffers rose
from 514.8 to 685.2 um2, which the 1,167.5 um2 of the netlist more than pays
for. Setup at SS improved from 30.3 to 60.7 ps, since synthesis met the clock
by 14 ps instead of 5.

Area by cause
-------------

.. list-table::
   :header-rows: 1

   * - Cause
     - Release 1.0 (um2)
     - Release 2.0 (um2)
     - E11 (um2)
   * - Synthesized logic gates
     - 4,969.7
     - 5,750.9
     - 4,584.8
   * - Synthesized registers and clock gates
     - 4,035.3
     - 4,078.5
     - 4,077.1
   * - Scan swap
     - 988.5
     - 998.4
     - 998.4
   * - Placement and setup repair buffers
     - 395.8
     - 514.8
     - 685.2
   * - Clock tree buffers
     - 354.8
     - 398.0
     - 247.2
   * - Hold buffers
     - 297.7
     - 374.7
     - 73.5
   * - Taps
     - 153.0
     - 153.0
     - 76.7
   * - Sizing, design repair, port, scan enable and tie cells, less removed
       cells
     - 179.4
     - 139.1
     - 172.9
   * - Total
     - 11,374.2
     - 12,407.4
     - 10,915.8
   * - Utilization
     - 53.89%
     - 56.84%
     - 52.58%

Release 1.0's column is the same split of its final layout (commit
1828ae7).

Not tried
---------

No RTL change was needed, so release 2.0's RTL freeze (83c4d1d) stands. The
duplicated compare and decode logic of the units, the second claim port's
field selection in the main entries and the buffer trees of the address
fan-outs were therefore left as they are. Lower repair margins were not
tried, since the hold buffers that the margins add fell to 73.5 um2 in all.

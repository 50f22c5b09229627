signoff-15: release 2.1
=======================

Release 2.1 is release 2.0's RTL (freeze 83c4d1d) and bench laid out in the
same frozen outline with less standard-cell area: synthesis with the
library's small-drive cells at high effort, the scan chains stitched again by
leaf net after the tree, hold repair with delay cells, BUFx6f leaf buffers
and taps without end cells (runs area-01 and area-02).

``make signoff SIGNOFF_ARGS='-j 8'`` ran in a fresh clone of commit 977e88f,
placed beside the locked files so that the lock group compared the locked
limits and the locked bench, into an empty build folder. It built every stage
from the RTL to GDS and the hand-off views, ran the sign-off command and then
every own check, each also on its planted fault, the hand-off models'
comparison with flat timing among them. It ran from 15:23 to 16:16, the
sign-off command for 30 minutes of it. Before it, the same ``make
signoff`` with ``--record`` in the working build, on the same commit's flow
(commit cf24f08), wrote ``runs/signoff.csv`` and also gave SIGNOFF PASS with
every own check; the clone's final DEF, netlist and SS model equal that
build's (MD5 fd3e2191 for the DEF).

::

    final slow setup_wns 45.2 setup_tns 0.0 hold_wns 38.1 hold_tns 0.0
    final fast setup_wns 326.8 setup_tns 0.0 hold_wns 9.1 hold_tns 0.0
    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 47 s
    PASS  equiv        6 of 6 items passed, 224 s
    PASS  slack        42 of 42 items passed, 339 s
    PASS  rtl          6 of 6 items passed, 342 s
    PASS  gatesim      24 of 24 items passed, 1646 s
    PASS  ir           2 of 2 items passed, 1661 s
    PASS  drc          3 of 3 items passed, 1710 s
    PASS  mutants      2 of 2 items passed, 1817 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS iodc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS insertion 333.7 ps, skew 57.4 ps on clk at the slow corner, macro clock pins included
    PASS gated share 99.9% is at least 90%
    PASS SLVT share 0.0% is at most 25%
    PASS utilization 52.62% (cells and taps 10930.8 um2, macros 7490.6 um2, core 35006.6 um2) is at most 54.0%
    FAIL utilization 54.05% (cells and taps 11430.5 um2, ...) is above 54.0%   (the planted fault)
    PASS idle 9.8% and quarter 37.2% of full load
    PASS 13696 scan flops on 9 chains
    SCAN PASS: 9 chains flushed
    output timing: PASS, 0 failed   (every port group within 2.5 ps of flat timing)
    output timing: FAIL, 24 failed  (the planted fault of output-timing-bad, as it must)
    make signoff: failed: none

The goals, all from the bench's full-load run of 80,000 cycles at a round
trip of 31 but the last two::

    bench_inbound_per_cycle   1 (at least 1)
    bench_snoop_per_cycle     0.5 (at least 0.5)
    die_area_um2              35869 (at least 35868, at most 35869)
    bench_held_cycles         0 (at most 0)
    bench_general_queue_max   13 (at most 27)
    utilisation_pct           52.623 (at most 54)

Sign-off's placement check found every cell within 24.9 um of a tap along
both wells (30 um allowed), and its DRC deck no marker outside the 15 rules
that stock blocks break too, on the default draw of 76 of the 378 windows.

Area by cause
-------------

The split of ``make area-report`` on this layout, beside the same split of
releases 2.0 (run area-01) and 1.0 (run area-02), in um2:

.. list-table::
   :header-rows: 1

   * - Cause
     - Release 1.0
     - Release 2.0
     - Release 2.1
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
     - 714.4
   * - Clock tree buffers
     - 354.8
     - 398.0
     - 247.2
   * - Hold buffers
     - 297.7
     - 374.7
     - 73.6
   * - Taps
     - 153.0
     - 153.0
     - 76.7
   * - Sizing, design repair, port, scan enable and tie cells, less removed
       cells
     - 179.4
     - 139.1
     - 158.6
   * - Total
     - 11,374.2
     - 12,407.4
     - 10,930.8
   * - Utilization
     - 53.89%
     - 56.84%
     - 52.62%

The synthesized netlist has 70,933 standard cells (70,179 in release 2.0)
with 13,704 registers, and the layout 83,740 placed cells beside 2,629 taps.
The small-drive cells are the netlist's commonest: OAI22xp33 (12,861),
INVxp33 (5,681) and OAI21xp33 (5,534). The hold buffers are 1,082 HB1xp67,
138 HB2xp67 and 5 HB3xp67.

Figures beside release 2.0
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.0 (signoff-13)
   * - Sign-off setup at SS, hold at FF
     - 62.1 ps, 9.5 ps
     - 39.0 ps, 8.4 ps
   * - Setup in mode ``shift``
     - 7,092 ps
     - 6,972 ps
   * - Insertion, skew on ``clk`` (own check)
     - 333.7 ps, 57.4 ps
     - 315.8 ps, 60.8 ps
   * - Standard-cell power at full, quarter and idle load
     - 14.05, 5.23, 1.37 mW
     - 16.45, 5.83, 1.31 mW
   * - Idle, quarter-load share
     - 9.8%, 37.2%
     - 7.9%, 35.5%
   * - Block power at full load, static drop
     - 66.8 mW; 1.58% on VSS, 1.23% on VDD
     - 69.2 mW; 1.61%, 1.23%
   * - Hand-off models against flat timing
     - within 2.5 ps
     - within 2.4 ps

Power and drop rest on typical-only SRAM views and are estimates. The
insertion grew by 18 ps with the smaller leaf buffers and stays 16 ps inside
the limit.

Worst paths
-----------

``make unit-slack`` timed the final DEF with sign-off's own extraction and
the functional constraints, and gave each unit's worst endpoint. Its worst
figures equal sign-off's (62.1 ps setup, 9.5 ps hold).

.. list-table:: Setup at SS
   :header-rows: 1
   :widths: 36 36 8 20

   * - Start point
     - End point
     - Slack
     - Unit and path
   * - ``u_regs.event_count[2][0]``
     - ``u_regs.g_counter[2].value[31]``
     - 62.1
     - ``iodc_regs``, event counter carry
   * - ``u_table.cpick_main_q[42]``
     - ``u_cmp_arb.count[2]``
     - 85.6
     - ``iodc_cmp_arb``, completion pick to the queue count
   * - ``u_table.cpick_main_q[43]``
     - ``u_table.g_entry[39].u_entry.prev_valid_q``
     - 103.4
     - ``iodc_txn_table``, completion pick to stream order
   * - ``u_table.g_entry[37].u_entry.req_q[1]``
     - ``g_bank[1].u_bank.c5_event[83]``
     - 105.3
     - table entry to bank, same-set match into C5
   * - ``u_snoop_if.fifo_read_ptr[0]``
     - ``g_bank[3].u_bank.u_tag.u_ram/ce_in``
     - 108.3
     - snoop issue to the tag SRAM enable
   * - ``u_snoop_if.fifo_read_ptr[0]``
     - ``u_snoop_if.u_gate_slot.u_icg/ENA``
     - 128.5
     - snoop issue to the request slot's gate

.. list-table:: Hold at FF
   :header-rows: 1
   :widths: 36 36 8 20

   * - Start point
     - End point
     - Slack
     - Unit and path
   * - ``apb_wdata[9]`` (port)
     - ``u_apb_if.hold_wdata[9]``
     - 9.5
     - APB port register
   * - ``g_bank[2].u_bank.g_queue[2].stored[57]``
     - ``g_bank[2].u_bank.g_queue[3].stored[45]``, scan input
     - 9.8
     - scan link
   * - ``u_snoop_if.g_fifo[3].stored[26]``
     - ``u_snoop_if.g_fifo[2].stored[25]``, scan input
     - 9.8
     - scan link

Every slack includes 5% OCV and the clock's uncertainty.

.. image:: iodc_final.png

Continuous integration passed on commit 2f7698a from a fresh clone with an
empty HOME in 8 min 53 s (run ci-11): the flow through placement in 82 s,
the placed netlist's equivalence in 22 s, the early sign-off, the floorplan
checks and the source checks.

Not checked in this run: the DRC deck ran on the default draw of 76 of the
378 windows, and the Murphi models and ``make workload-seeds`` are outside
``make signoff``; they read the RTL, which did not change.

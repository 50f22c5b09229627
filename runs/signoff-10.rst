signoff-10: release 1.0
=======================

``make signoff`` ran once from a fresh clone of commit b0fc4e1 into an empty
build folder, with an empty home folder, for release 1.0. It synthesized the
RTL of commit 18fdfa3, ran every layout stage to GDS, built the hand-off
views with ``make handoff`` (SPEF and abstract from the layout tool, timing
models from the final DEF and each corner's SPEF, run views-01), ran the
whole sign-off command, and then every own check, each also on its planted
fault. Against run signoff-09, whose figures the README gave before, the run
adds the timing models of run views-01, the port timing against the budgets,
and the BIST run on the final netlist with its planted fault. The run took
50 minutes and ended with ``make signoff: failed: none``.

::

    final slow setup_wns 47.3 setup_tns 0.0 hold_wns 24.4 hold_tns 0.0
    final fast setup_wns 291.7 setup_tns 0.0 hold_wns 10.0 hold_tns 0.0
    PASS  slack        42 of 42 items passed, 594 s
    PASS  mutants      2 of 2 items passed, 1524 s
    PASS  drc          3 of 3 items passed, 1539 s
    PASS  ir           2 of 2 items passed, 1558 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS iodc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS insertion 315.0 ps, skew 62.2 ps on clk at the slow corner, macro clock pins included
    PASS gated share 99.9% is at least 90%
    PASS SLVT share 0.0% is at most 25%
    PASS utilization 53.9% is within 3 points of 54%
    full_power_mw 15.4811
    quarter_power_mw 5.6654
    idle_power_mw 1.3194
    PASS idle 8.5% and quarter 36.6% of full load
    PASS every SRAM enable has its access   (full, quarter and idle runs)
    SCAN PASS: 9 chains flushed
    RESET PASS: control outputs known from cycle 16 of reset to cycle 800
    PASS sources: 198 feed points in signoff/iodc.toml match the layout
    make signoff: failed: none

BIST on the final netlist (``make check-bist``), the bench's ``bist`` test
with the kit's cell models and the SRAM models::

    test bist, seed 1, home round trip 31, clk 1.176 ns
    checks 75169, errors 0, APB accesses 132
    BENCH PASS

The same test with a tag SRAM model whose last word reads bit 0 stuck at 0
(``make check-bist-bad``) failed as it must::

    BENCH ERROR cycle 4806: BIST status 00000035
    BENCH ERROR cycle 4840: BIST_FAIL: register 014 reads 0000000f, expected 00000000 under mask 000003ff
    BENCH ERROR cycle 4874: BIST_ADDR: register 018 reads 000010ff, expected 00000000 under mask 00001000
    BENCH FAIL

The timing model's ports against the budgets at SS (``make handoff``)::

    mean_arrival clk 296.4
    mean_arrival pclk 128.0
    group budget setup hold input_slack input_hold_slack clock_to_output output_slack output_hold_slack
    south 470 150.9 192.8 223.7 95.6 544.5 422.9 none
    north_snoop 640 21.3 200.4 183.3 88.0 528.7 268.7 none
    north_home 640 78.2 152.1 126.4 136.3 533.6 263.8 none
    west_APB 2000 48.4 33.4 2788.6 86.6 277.4 2815.6 none

.. image:: iodc_release10_final.png

The layout is that of run final-04, rebuilt the same (the same DEF), so the
picture above, made from final-04, shows it.

Worst paths
-----------

Sign-off's five worst setup endpoints at SS and hold endpoints at FF in mode
``func``, with slack in ps, the same as in run signoff-09. Mode ``shift`` has the same hold endpoints, and
its worst setup slack is 7,163 ps (``scan_en`` to the clock gates' test
enables).

.. list-table:: Setup at SS
   :header-rows: 1
   :widths: 34 34 8 24

   * - Start point
     - End point
     - Slack
     - Unit and path
   * - ``u_regs.event_count[2][0]``
     - ``u_regs.g_counter[2].value[31]``
     - 54.4
     - ``iodc_regs``, carry chain of a 32-bit event counter
   * - ``u_table.cpick_main_q[2]``
     - ``u_table.u_cmp_picker.above_q[45]``
     - 64.5
     - ``iodc_txn_table``, completion picker's priority mask
   * - ``u_table.g_entry[10].u_entry.req_q[1]``
     - ``g_bank[1].u_bank.c5_event[83]``
     - 70.3
     - table entry to bank 1, same-set match into the C5 event
   * - ``u_table.g_entry[10].u_entry.req_q[1]``
     - ``g_bank[1].u_bank.c5_event[63]``
     - 70.8
     - as above
   * - ``u_table.g_entry[10].u_entry.req_q[1]``
     - ``g_bank[1].u_bank.c5_event[80]``
     - 71.4
     - as above

.. list-table:: Hold at FF
   :header-rows: 1
   :widths: 34 34 8 24

   * - Start point
     - End point
     - Slack
     - Unit and path
   * - ``snp_req_data[5]`` (port)
     - ``u_snoop_if.port_data[5]``
     - 8.3
     - ``iodc_snoop_if``, snoop port register
   * - ``snp_req_data[18]`` (port)
     - ``u_snoop_if.port_data[18]``
     - 8.4
     - as above
   * - ``snp_req_data[19]`` (port)
     - ``u_snoop_if.port_data[19]``
     - 8.9
     - as above
   * - ``u_home_if.g_queue[0].stored[39]``
     - ``u_home_if.g_queue[1].stored[39]`` (scan input)
     - 9.3
     - ``iodc_home_if``, scan link within the home request queue
   * - ``u_home_if.g_queue[3].stored[42]``
     - ``u_home_if.g_queue[0].stored[42]`` (scan input)
     - 9.5
     - as above

Every slack includes 5% OCV and the clock's uncertainty (35 ps setup, 8 ps
hold). The hold endpoints are port registers, whose inputs have a minimum
delay of 0 ps, and short scan links. The flow repaired hold with a margin of
5 ps after the clock tree and 8 ps after global routing, and the routed
layout kept 8.3 ps at sign-off.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - README before (signoff-09)
     - signoff-10
   * - verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - setup slack at SS, hold slack at FF (ps)
     - 54.4, 8.3
     - 54.4, 8.3
   * - insertion, skew on ``clk`` (ps)
     - 315.0, 62.2
     - 315.0, 62.2
   * - utilization, die area
     - 53.9%, 35,868.5 um2
     - 53.9%, 35,868.5 um2
   * - idle and quarter power share
     - 8.5%, 36.6%
     - 8.5%, 36.6% (1.32 and 5.67 of 15.48 mW)
   * - static drop, power (estimate)
     - 1.59%, 67.3 mW
     - 1.59%, 67.3 mW
   * - mutants caught, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - line and branch coverage
     - 99.3%, 98.6%
     - 99.3%, 98.6%
   * - BIST on the final netlist
     - not run
     - passed; failed with the stuck bit
   * - timing models, clock to output of ``hom_req_data[18]``
     - about 330 ps (latency left out)
     - 533.6 ps for the ``hom_*`` group

Power, drop and every path through an SRAM rest on typical-only SRAM views,
so they are estimates. The DRC deck ran on the default draw of 76 of the 378
windows. Seven further draws passed on the same layout (run drc-draws), and
the whole die has not been checked in one run. No Liberty model was written
for mode ``shift``, and the models give no output hold figure (integration
notes).

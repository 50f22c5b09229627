signoff-08: sign-off with the outline goal and the snoop response checks
========================================================================

``make signoff`` ran from a fresh clone of commit 8e03a43 into an empty build
folder, with an empty home folder. The RTL is that of commit 18fdfa3 and the
flow that of commit c2a992c. Against run signoff-06 three things changed: the
locked limits hold the frozen outline as a goal on ``die_area_um2``, the
bench checks the order of immediate and deferred snoop responses and the
latency of a snapshot read miss (review rows CH-10 and CH-11), and
``make signoff`` now builds every stage and runs the own checks after the
command. The run took 51 minutes on this machine, shared with a CI run.

::

    final slow setup_wns 47.3 setup_tns 0.0 hold_wns 24.4 hold_tns 0.0
    final fast setup_wns 291.7 setup_tns 0.0 hold_wns 10.0 hold_tns 0.0
    PASS  slack        42 of 42 items passed, 589 s
    PASS  mutants      2 of 2 items passed, 1422 s
    PASS  drc          3 of 3 items passed, 1437 s
    PASS  ir           2 of 2 items passed, 1632 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS iodc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS insertion 315.0 ps, skew 62.2 ps on clk at the slow corner, macro clock pins included
    PASS gated share 99.9% is at least 90%
    PASS SLVT share 0.0% is at most 25%
    PASS utilization 53.9% is within 3 points of 54%
    PASS idle 8.5% and quarter 36.6% of full load
    PASS every SRAM enable has its access   (full, quarter and idle runs)
    SCAN PASS: 9 chains flushed
    RESET PASS: control outputs known from cycle 16 of reset to cycle 800
    PASS sources: 198 feed points in signoff/iodc.toml match the layout
    make signoff: failed: none

Each own check also failed on its planted fault, and the floorplan check
named each of its four planted faults.

.. image:: iodc_release10_final.png

The layout is that of run final-04, rebuilt the same (643,162 um of wire), so
the picture above, made from final-04, shows it.

Worst paths
-----------

Sign-off's five worst setup endpoints at SS and hold endpoints at FF in mode
``func``, with slack in ps. Mode ``shift`` has the same hold endpoints, and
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
     - signoff-06
     - signoff-08
   * - verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - goals
     - 3 (bench rates)
     - 4 (bench rates, die area 35,868.5 um2)
   * - setup slack at SS, hold slack at FF (ps)
     - 54.4, 8.3
     - 54.4, 8.3
   * - static drop, power (estimate)
     - 1.59%, 67.3 mW
     - 1.59%, 67.3 mW
   * - mutants caught, all and control
     - 26 of 30, 19 of 20
     - 27 of 30, 20 of 20
   * - line and branch coverage
     - 99.3%, 98.6%
     - 99.3%, 98.6%
   * - own checks
     - run by hand (``make checks checks-bad``)
     - run by ``make signoff``, all passing
   * - how the layout was built
     - ``make final`` in a kept build folder
     - ``make signoff`` from a fresh clone

Power, drop and every path through an SRAM rest on typical-only SRAM views, so
they are estimates. The DRC deck ran on 76 of the die's 378 windows, in the
default draw, as in run signoff-06.

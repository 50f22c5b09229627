metal-01: macro clock feeds moved on release 2.2's routed database
=================================================================

Release 2.2 left 6.5 ps of the 80 ps skew limit on ``clk`` (run signoff-17).
Its registers' clock arrivals spread from 274.6 to 328.6 ps at SS, 54 ps, and
the skew of 73.5 ps came from two macros, tag SRAM T3 at 255.1 ps and state
SRAM S3 at 262.0 ps, 19.4 and 12.5 ps ahead of the macro target. That target
is the registers' mean arrival less 30 ps (specification, section Clocking
and gating), 274.5 ps here. With the spare flip-flops off the tree, the tree builder
had fewer nets near the east bank from which to feed them, and each took its
clock from a leaf net more than 85 um away. The aim was a skew of at most 60
ps, macro pins included, with insertion within 350 ps, by metal alone.

``flow/metal.tcl`` reads release 2.2's routed database, moves the input of
each macro's own clock buffer to another net of the ungated tree, destroys
the wires of the four nets whose pins changed, and routes again with the
incremental global router and the detailed router. No cell is added, moved or
resized. The database of release 2.2 was built by ``make final-layout`` from
release 2.2's sources; its DEF equals the release run's (MD5 cb0a0f61).

The clock by macro
------------------

Arrival of the rising edge at each macro clock pin at SS, from
``reports/metal_clock_before.rpt`` and ``metal_clock_after.rpt`` of
``flow/metal.tcl`` (the flow's own extraction):

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - Macro pin
     - Release 2.2 (ps)
     - Change (ps)
     - Feed
   * - T0 ``g_bank[0].u_bank.u_tag.u_ram/clk``
     - 274.0
     - 274.0
     - unchanged
   * - S0 ``g_bank[0].u_bank.u_state.u_ram/clk``
     - 272.2
     - 272.2
     - unchanged
   * - T1 ``g_bank[1].u_bank.u_tag.u_ram/clk``
     - 273.2
     - 273.2
     - unchanged
   * - S1 ``g_bank[1].u_bank.u_state.u_ram/clk``
     - 271.8
     - 271.8
     - unchanged
   * - T2 ``g_bank[2].u_bank.u_tag.u_ram/clk``
     - 278.5
     - 278.5
     - unchanged
   * - S2 ``g_bank[2].u_bank.u_state.u_ram/clk``
     - 282.8
     - 283.9
     - unchanged; its net ``clknet_leaf_25_clk`` now also feeds S3
   * - T3 ``g_bank[3].u_bank.u_tag.u_ram/clk``
     - 255.1
     - 275.5
     - ``clknet_leaf_5_clk`` to ``clknet_leaf_7_clk``
   * - S3 ``g_bank[3].u_bank.u_state.u_ram/clk``
     - 262.0
     - 284.1
     - ``clknet_leaf_9_clk`` to ``clknet_leaf_25_clk``
   * - Q high ``u_req_queue.u_rf_high.u_rf/wclk``, ``rclk``
     - 272.6, 272.0
     - 279.7, 279.1
     - unchanged; its net ``clknet_leaf_7_clk`` now also feeds T3
   * - Q low ``u_req_queue.u_rf_low.u_rf/wclk``, ``rclk``
     - 273.7, 273.6
     - 281.4, 281.3
     - unchanged, as Q high

::

    release 2.2   insertion_max 328.6  insertion_min 255.1  skew 73.5
                  latest g_bank[2].u_bank.g_queue[4].stored[50]$_DFF_P_/CLK
                  earliest g_bank[3].u_bank.u_tag.u_ram/clk
    change        insertion_max 329.1  insertion_min 271.8  skew 57.3
                  latest u_table.g_entry[28].u_entry.prev_q[5]$_DFFE_PP_/CLK
                  earliest g_bank[1].u_bank.u_state.u_ram/clk

The skew is now set by S1 and the registers' own spread. Ten of the twelve
macro pins lie within 7 ps of the target, T3 within 1 ps, and S2 and S3 are
9.4 and 9.6 ps late.

Choosing the feeds
------------------

``make feed-trials`` (``scripts/feed_trials.tcl``) moved each macro's buffer in
turn to each of the 61 ungated tree nets, and predicted each pin's arrival as
the extracted arrival plus the change that placement estimates give. Its rule,
the nearest arrival at or after the target that moves neither the earliest
nor the latest register, chose ``clknet_leaf_3_clk`` for T3 (+2.1 ps) and
``clknet_leaf_1_clk`` for S3 (+0.1 ps). Nets that brought a pin near the
target from the predictions were then routed through the same stage script
(the moves given in ``TRIAL_FEEDS``, now ``make metal-trial``), and each
result was read with hold at FF on the flow's extraction
(``scripts/hold_endpoints.tcl``), since a new branch loads its net and slows
every clock gate below it:

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 10 44

   * - Feeds (T3, S3)
     - T3 (ps)
     - S3 (ps)
     - Skew (ps)
     - Worst hold at FF (ps), flow extraction
   * - release 2.2
     - 255.1
     - 262.0
     - 73.5
     - 11.8, ``u_apb_if.req_seen`` scan input
   * - leaf_3, leaf_1 (predicted choice)
     - 278.2
     - 283.1
     - 57.0
     - 2.8, scan links into ``u_snoop_if.rsp_def_fifo``
   * - leaf_3, leaf_25
     - 278.2
     - 284.1
     - 57.0
     - 2.8, as above
   * - leaf_3 alone
     - 278.2
     - 262.0
     - 66.8
     - 2.8, as above
   * - leaf_1 for S3 alone
     - 255.1
     - 283.1
     - 73.5
     - 9.9, a scan link into ``u_table.g_entry[12]``
   * - leaf_21, leaf_25
     - 299.3
     - 284.1
     - 57.0
     - 3.0, T3's write data inputs
   * - leaf_21, leaf_1
     - 299.2
     - 283.1
     - 57.0
     - 2.2, T3's write data inputs
   * - leaf_8, leaf_25
     - 275.2
     - 304.1
     - 57.0
     - 2.6, S3's ``ce_in``
   * - leaf_10, leaf_25
     - 285.5
     - 284.1
     - 57.0
     - 8.1, a scan link in the transaction table
   * - leaf_11, leaf_25
     - 284.8
     - 284.1
     - 57.0
     - 9.6, a scan link in the transaction table
   * - leaf_12, leaf_25
     - 284.1
     - 284.1
     - 59.3
     - 11.8 (the latest register 2.1 ps later)
   * - **leaf_7, leaf_25 (chosen)**
     - **275.5**
     - **284.1**
     - **57.3**
     - **11.8, as in release 2.2**

The predicted choice met the skew but cut hold: ``clknet_leaf_3_clk`` drives
the clock gates of ``u_snoop_if``, whose gated branches arrived 13 ps later at
FF with the T3 branch on their net, and the scan links that they capture from
branches under ``clknet_leaf_4_clk`` lost as much. ``clknet_leaf_21_clk`` put T3
13 ps later than predicted (a route longer than the estimate's), which cut
hold at T3's own inputs. The chosen pair leaves hold at FF as it was, with
T3 within 1 ps of the target.

A spare BUFx2 in each feed was tried as well, at the nearest groups (spare_49
beside T3, spare_18 beside S3), with placement estimates. It put 46.9 and 44.9
ps into the feeds (53.8 and 61.2 ps from the next groups), against the 19.4
and 12.5 ps that the macros lacked, since the spares are RVT and drive the
macro buffer through a detour to the group. A spare driving a macro's pin in
place of its BUFx6f put 85 to 87 ps in. No spare is used.

The changed layout
------------------

Two connections change, and four nets had their wires destroyed and routed
again (``clknet_leaf_5_clk``, ``clknet_leaf_7_clk``, ``clknet_leaf_9_clk``,
``clknet_leaf_25_clk``). The detailed router cleared the 152 violations of its
first pass in five more passes and moved 78 neighbouring nets to make room,
14 of them clock nets, so 82 nets have new wiring. ``check_antennas`` found none.
Sign-off's ``frozen`` check counts the same 82 (``nets_rerouted``) and
finds no cell added, removed, resized or moved, and the base layers, places,
logic, ports, pins, pin order and outline unchanged.

::

    router violations: 0
    metal changed_nets clknet_leaf_25_clk clknet_leaf_5_clk clknet_leaf_7_clk clknet_leaf_9_clk
    metal_after slow setup_wns 46.3 setup_tns 0.0 hold_wns 40.5 hold_tns 0.0
    metal_after fast setup_wns 331.0 setup_tns 0.0 hold_wns 11.8 hold_tns 0.0

The 82 nets, listed by ``scripts/changed_windows.py``::

    _000671_ _006273_ _007181_ _010397_ _012878_ _014534_ _014596_ _016833_
    _016859_ _020997_ _021141_ _024410_ _036159_ _036430_ _045152_ _048093_
    _048722_ _062622_ _067660_ _069762_ clknet_0__014500_ clknet_0__014533_
    clknet_0__014541_ clknet_0__014572_ clknet_0__014574_ clknet_0__014597_
    clknet_0__014598_ clknet_0__014599_ clknet_0__014630_ clknet_0__014639_
    clknet_1_0__f__014594_ clknet_2_2__f__014554_ clknet_leaf_12_clk
    clknet_leaf_25_clk clknet_leaf_2__014543_ clknet_leaf_5_clk
    clknet_leaf_7_clk clknet_leaf_9_clk net1009 net10098 net10142 net10169
    net11145 net11469 net1163 net11679 net11916 net11932 net12073 net12074
    net12086 net12488 net12612 net12613 net13379 net13430 net13444 net1397
    net1416 net14463 net14606 net15449 net15541 net16225 net286 net288
    net2886 net289 net2892 net2934 net3126 net3143 net3710 net3938 net4330
    net6364 net6430 net6603 net7061 net7069 net7383 net8893

Their wires touch 94 of the 378 windows of sign-off's DRC grid; the draws
that covered them are in run drc-draws-04.

.. image:: iodc_metal.png

The picture (``make metal-final-picture``) circles the 50 spare groups and
draws a straight line from each moved macro buffer to the driver of its new
feed. The routed branches follow the tree's double-spaced M5 to M7 tracks.

What the tree stage of a new layout would change
------------------------------------------------

Metal alone reached 57.3 ps, so no new layout is needed for the skew target.
A new layout would let the tree stage choose the macro feeds with the macros'
loads in place and on routed parasitics, and judge each choice by the hold of
the gated branches below the candidate net, which the tree stage's own trials
(``flow/cts.tcl``) do not look at.

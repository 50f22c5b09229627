mutants-03: mutant draws on release 2.4
=======================================

Sign-off's mutant check ran on release 2.4's RTL and bench (the tree of
commit 4ccb66c) with its default draw in runs signoff-20 and signoff-21,
and with ``--seed 2`` and ``--seed 3`` alone (``signoff run --only mutants
--seed N -j 4``, 7 and 10 minutes).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Draw
     - Whole design (26 of 30 needed)
     - Control logic (14 of 20 needed)
     - Replaced
   * - default
     - 28 of 30
     - 19 of 20
     - 1 proved equivalent in each
   * - seed 2
     - 29 of 30
     - 18 of 20
     - 15 set aside by rule in the whole draw
   * - seed 3
     - 21 of 30, **below the bar**
     - 19 of 20
     - 1 proved equivalent

The draws follow each expression's text, so the new RTL of release 2.4
changed them: on release 2.3 seed 3 had caught 25 of 30 (run verify-01). The
survivors of seed 3:

::

    6   rtl/iodc_apb_if.sv:167: the value after 'end else if (start) begin' stuck at 1, in the logic of u_apb_if.apb_slverr
    10  rtl/iodc_req_queue.sv:291: u_table.g_entry[0].u_entry.wb_claim_req[57] inverted
    11  rtl/iodc_dispatch.sv:118: bit 1 of the value after 'if ((c5_event[b].kind == EV_SNP_RECALL) & ...' stuck at 1 (u_dispatch.wb_c5_recall)
    13  rtl/iodc_txn_prefix_or.sv:18: u_table.u_home_picker.u_last_prefix.level[228] stuck at 1
    15  rtl/iodc_txn_picker.sv:59: u_table.u_cmp_picker.above_q[3] stuck at 1
    17  rtl/iodc_reset_sync.sv:32: u_apb_if.u_bridge_reset.arst_n stuck at 1 in '~arst_n' (u_apb_if.u_clk_bridge_reset.rst)
    18  rtl/iodc_rf_64x64.sv:30: u_req_queue.u_rf_high.rf_ren stuck at 1
    22  rtl/iodc_txn_entry.sv:199: '(phase_q == PH_WAIT_HOME) | held' inverted (u_table.g_entry[44].u_entry.pinning)
    30  rtl/iodc_tag_bank.sv:88: 'kind == EV_SNP_RECALL' inverted (g_bank[3].u_bank.queue_watch_hit)
    96  rtl/iodc_txn_entry.sv:340: bit 0 of a constant inverted in 'if (rst) begin' (u_table.g_entry[9].u_entry.way_valid_q)

Two are in the new APB bridge. Mutant 6 sets ``apb_slverr`` while an
access waits, which the port does not read until ``apb_ready``, when it is
written again. Mutant 17 keeps the ``clk`` half of the handshake out of
``presetn``: the four-phase handshake then still performs no access twice,
because the ``clk`` half takes a request only on a rise that follows a low.
Neither reasoning is a proof, and none of the ten has a better test yet; the
draw stays below the bar and is listed as open (review row R2.3-9).

signoff-13: release 2.0
=======================

Release 2.0 takes ECO 1 into the RTL and dispatches a writeback or release
beside a general request, so that the full-load rate no longer rests on the
length of a run (review row RV-3). Its RTL is frozen at commit 83c4d1d.

``make signoff SIGNOFF_ARGS='-j 8'`` ran in a fresh clone into an empty build
folder. The clone was made at commit 8e7562a, where ``make final handoff``
built every stage from the RTL to GDS and the hand-off views. It was then
brought to commit 175d4f6, whose changes after 8e7562a are the bench's cases
for the mutants of the draw, the sign-off record ``runs/signoff.csv`` and
documents, none of them an input of the layout, and ``make signoff`` found
every stage up to date, ran the sign-off command and then every own check,
each also on its planted fault, the hand-off models' comparison with flat
timing among them. The final DEF, netlist and models equal those of the
working build (MD5 215da548 for the DEF). The sign-off command ran for 35
minutes and the own checks for 14, 49 min 28 s in all.

::

    final slow setup_wns 30.3 setup_tns 0.0 hold_wns 24.1 hold_tns 0.0
    final fast setup_wns 331.9 setup_tns 0.0 hold_wns 9.0 hold_tns 0.0
    PASS  slack        42 of 42 items passed, 519 s
    PASS  gatesim      24 of 24 items passed, 1899 s
    PASS  drc          3 of 3 items passed, 1941 s
    PASS  mutants      2 of 2 items passed, 2092 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS iodc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS insertion 315.8 ps, skew 60.8 ps on clk at the slow corner, macro clock pins included
    PASS gated share 99.9% is at least 90%
    PASS SLVT share 0.0% is at most 25%
    PASS utilization 56.8% is within 3 points of 54%
    full_power_mw 16.4511
    quarter_power_mw 5.8327
    idle_power_mw 1.3073
    PASS idle 7.9% and quarter 35.5% of full load
    PASS every SRAM enable has its access   (full, quarter and idle runs)
    PASS 13696 scan flops on 9 chains
    SCAN PASS: 9 chains flushed
    RESET PASS: control outputs known from cycle 16 of reset to cycle 800
    PASS sources: 198 feed points in signoff/iodc_common.toml match the layout
    output timing: PASS, 0 failed   (every port group within 2.4 ps of flat timing, as in run views-04)
    output timing: FAIL, 24 failed  (the planted fault of output-timing-bad, as it must)
    make signoff: failed: none

The clone has no copy of the locked limits beside it, so the lock group had
nothing to compare. In the working build, the whole sign-off run on the same
layout (run trial-r20-2, with the bench of commit c2a2892 and ``--record``)
compared the locked limits and passed them, and gave SIGNOFF PASS with 28
checks passed.

The goals of the locked limits and of the configuration, all from the
bench's full-load run of 80,000 cycles at a round trip of 31::

    bench_inbound_per_cycle   1 (at least 1)
    bench_snoop_per_cycle     0.5 (at least 0.5)
    die_area_um2              35869 (at least 35868, at most 35869)
    bench_held_cycles         0 (at most 0)
    bench_general_queue_max   13 (at most 27)

Figures beside releases 1.0 and 1.1
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 2.0 (signoff-13)
     - Release 1.1 (eco1-03)
     - Release 1.0 (signoff-10)
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - setup at SS, hold at FF (ps)
     - 39.0, 8.4
     - 34.4, 7.2
     - 54.4, 8.3
   * - standard cells (synthesis), registers
     - 70,179, 13,704
     - 62,668
     - 62,378
   * - utilization (own check), cell area
     - 56.8%, 12,254 um2
     - 54.0%
     - 53.9%, 11,221 um2
   * - insertion, skew on ``clk`` (own check, ps)
     - 315.8, 60.8
     - 318.7, 65.8
     - 315.0, 62.2
   * - full-load power, idle and quarter share (estimate)
     - 69.2 mW; 7.9%, 35.5% of 16.45 mW
     - 8.6%, 36.6% of 15.58 mW
     - 67.3 mW; 8.5%, 36.6% of 15.48 mW
   * - static drop (estimate)
     - 1.61% on VSS, 1.23% on VDD
     - 1.59%
     - 1.59%
   * - mutants all, control; line and branch coverage
     - 27 of 30, 20 of 20; 99.2%, 98.7%
     - 27 of 30, 20 of 20; 99.5%, 98.9%
     - 27 of 30, 20 of 20; 99.3%, 98.6%
   * - full-load run, held cycles, deepest general queue
     - 80,000 cycles, 0, 13
     - 8,000 cycles, 0, not readable
     - 8,000 cycles, 0, not readable
   * - wire length
     - 734,681 um
     -
     - 643,162 um

The full-load power share of release 2.0 is measured over the 80,000-cycle
window, and that of the earlier releases over 8,000 cycles. Power, drop and
every path through an SRAM rest on typical-only SRAM views, so they are
estimates.

Worst paths
-----------

Sign-off's five worst setup endpoints at SS are the carry chains of the event
counters in ``iodc_regs`` (39.0, 39.1, 40.2, 47.2 and 50.8 ps), whose logic did
not change; the counters moved with the placement of the larger table. The
worst setup slack of each unit's endpoints at SS in mode ``func``:

.. list-table::
   :header-rows: 1
   :widths: 36 36 8 20

   * - Start point
     - End point
     - Slack
     - Path
   * - ``u_regs.event_count[7][0]``
     - ``u_regs.g_counter[7].value[31]``
     - 39.0
     - event counter carry
   * - ``u_table.g_entry[42].u_entry.req_q[0]``
     - ``g_bank[3].u_bank.c5_event[43]``
     - 54.4
     - table entry to bank, same-set match into C5
   * - ``u_snoop_if.fifo_count[3]``
     - ``u_snoop_if.u_gate_slot.u_icg/ENA``
     - 69.5
     - snoop issue to the request slot's register gate
   * - ``u_req_queue.general_out[1]``
     - ``u_table.claim_index_q[0]``
     - 70.1
     - writeback order, general claim, free-entry finder
   * - ``u_snoop_if.fifo_read_ptr[0]``
     - ``g_bank[0].u_bank.u_tag.u_ram/ce_in``
     - 88.0
     - snoop issue to the tag SRAM enable (release 1.1's worst, 34.4)
   * - ``u_table.cpick_main_q[7]``
     - ``u_cmp_arb.ios_cmp_data[3]``
     - 110.6
     - completion pick to the completion register

The worst hold endpoints at FF are scan links and port registers: 8.5 ps from
``g_bank[1].u_bank.c5_state_word[22]`` to the scan input of
``u_apb_if.req_wdata[11]``, 9.0 and 9.4 ps within the snoop buffer, and 9.5 ps
from the writeback ring's order stamp to ``u_req_queue.wq_req[68]``. Mode
``shift`` has at least 6,972 ps of setup slack. Every slack includes 5% OCV
and the clock's uncertainty.

.. image:: iodc_release20_final.png

Not checked in this run: the DRC deck ran on the default draw of 76 of the
378 windows; the Murphi models (``make model``, run outside sign-off); the
bench on other mixes than its full-load mix (run seeds-03); a timing model in
mode ``shift``.

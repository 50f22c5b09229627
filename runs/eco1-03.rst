eco1-03: ECO 1 with one kept entry, signed off from a fresh clone
==================================================================

ECO 1 now carries two RTL patches on release 1.0: the request slot
(``eco/snoop_slot_rtl.patch``, run eco1-01) and one main-pool entry kept for
writebacks and releases instead of two (``eco/writeback_keep_rtl.patch``),
which the full-load rate needs (review rows EC-8 and RV-3, runs seeds-01 and
seeds-02). The bench patch adds the home picker rule of row EC-9 and the
full table of row EC-10.

``make eco-signoff`` ran in a fresh clone of commit eb55e56 into an empty
build folder. It rebuilt release 1.0's database (final DEF identical to the
release's, SHA-256 2b4b0a08...), synthesized the patched RTL (62,668
standard cells), computed the edits, made the ECO and its views, and was
stopped before its sign-off because ``signoff/pending`` still held the row
of the first form's miss, which sign-off would have failed as stale. The
clone was brought to commit eaa9354, whose only change to the build's inputs
is that row's removal, and ``make eco-signoff`` then found every stage up to
date and ran the sign-off and the own checks. The same layout had been signed
off in the working build as run eco1-02 (``--record``, which wrote the 26
figures into ``runs/signoff.csv``); there, the lock group compared the locked
limits and passed, and goals failed only on the stale pending row. Every
figure below is the same in both runs.

Edits (``scripts/eco_patch.py``)::

    points: 15216, changed 155, new registers and gates 44
    rectify _029803_ as OR2x2_ASAP7_75t_R of its routed value and _045760_ (7 cells)
    rectified 1 routed nets: 1 points differ
    check on fresh values: 15216 points compared, 0 differ
    changed u_table.claim_ok_req_q$_DFF_P_ D
    removed _105661_
    removed _105662_

The one point left after the snoop issue's rectification is the claim
register of general requests, whose D pin takes a new OR of the free count's
upper bits; the two removed gates formed the old threshold. No register of
the routed netlist holds a constant this time.

ECO stage (``flow/eco_snoop_slot.tcl``)::

    eco_start slow setup_wns 47.3 setup_tns 0.0 hold_wns 24.4 hold_tns 0.0
    eco_placed slow setup_wns -15.7 setup_tns -36.8 hold_wns 18.0 hold_tns 0.0
    eco cells_added 246
    eco router_violations 0
    eco_routed slow setup_wns 19.0 setup_tns 0.0 hold_wns 19.0 hold_tns 0.0
    eco_routed fast setup_wns 291.3 setup_tns 0.0 hold_wns 7.5 hold_tns 0.0

Sign-off under ``signoff/iodc_eco1.toml``::

    PASS  bench        16 of 16 items passed, 199 s
    PASS  coverage     3 of 3 items passed, 378 s
    PASS  equiv        6 of 6 items passed, 477 s
    PASS  slack        42 of 42 items passed, 552 s
    PASS  frozen       6 of 6 items passed, 679 s
    PASS  mutants      2 of 2 items passed, 856 s
    PASS  rtl          6 of 6 items passed, 1104 s
    PASS  drc          3 of 3 items passed, 1580 s
    PASS  ir           2 of 2 items passed, 1638 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS iodc-eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The clone has no locked limits beside it, so the lock group was not
applicable there; in run eco1-02 it passed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - release 1.0 (signoff-10)
     - ECO 1, first form (eco1-01)
     - ECO 1 (eco1-03)
   * - full-load rate (goal 1.0)
     - 1.0000
     - 0.9994
     - 1.0000
   * - worst request wait in the storm (goal 12)
     - 2,007 (BENCH FAIL)
     - 8
     - 8
   * - setup at SS, hold at FF
     - 54.4, 8.3 ps
     - 57.0, 6.4 ps
     - 34.4, 7.2 ps
   * - cells added, removed, moved (goals 300, 5, 0)
     -
     - 294, 2, 0
     - 269, 2, 0
   * - nets rerouted (goal 600)
     -
     - 493
     - 471
   * - frozen outline, pins, pin order, placement
     -
     - kept, 6 of 6
     - kept, 6 of 6
   * - static drop, power at TT
     - 1.59%, 67.3 mW
     - 1.59%, 67.3 mW
     - 1.59%, 67.3 mW
   * - mutants, lines, branches
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20; 99.3%, 98.7%
     - 27 of 30, 20 of 20; 99.5%, 98.9%

The survivors are mutants 2, 4 and 24, as in release 1.0. Static drop and
power rest on typical-only SRAM views, so they are estimates.

Worst setup paths at SS all start at the snoop buffer's count and end at the
tag SRAMs' enables through the slot's OR (``eco1_g2``)::

    u_snoop_if.fifo_count[2]$_DFF_P_ -> g_bank[1].u_bank.u_tag.u_ram  34.4 ps
    u_snoop_if.fifo_count[2]$_DFF_P_ -> g_bank[0].u_bank.u_tag.u_ram  39.2 ps
    u_snoop_if.fifo_count[2]$_DFF_P_ -> g_bank[2].u_bank.u_tag.u_ram  40.0 ps

The first form's sign-off setup was 57.0 ps; its worst path was not
recorded, so it is not known whether it was this one. This patch's new cells
were placed differently among the locked ones, and this path left placement
at -15.7 ps (25.6 ps for the first form), from which the ECO stage's repair
of the new cells recovered it. The worst hold path at FF (7.2 ps) is a scan
link between two recall entries' registers.

Own checks on the ECO layout (``make eco-checks``, run by ``make
eco-signoff``), each also failing on its planted fault::

    PASS insertion 318.7 ps, skew 65.8 ps on clk at the slow corner, macro clock pins included
    PASS gated share 99.9% is at least 90%
    PASS SLVT share 0.0% is at most 25%
    PASS utilization 54.0% is within 3 points of 54%
    PASS idle 8.6% and quarter 36.6% of full load
    PASS every SRAM enable has its access
    PASS 13596 scan flops on 9 chains
    RESET PASS: control outputs known from cycle 16 of reset to cycle 800
    checks 75284, errors 0, APB accesses 132   (BIST on the ECO netlist)
    PASS sources: 198 feed points in signoff/iodc_common.toml match the layout
    check_floorplan: all passed                 (clk chains of 1,688 and 1,689 flops)
    make eco-equivalence: equivalent            (ECO netlist against the patched RTL; verdict in tools/log_excerpts.rst)
    FIGURE request_wait_max 2007                (snoop storm on the release RTL: BENCH FAIL)
    make eco-signoff: failed: none

Standard-cell power at TT from the bench's runs on the ECO netlist, an
estimate on typical-only SRAM views:

.. list-table::
   :header-rows: 1

   * - Workload
     - Release 1.0 (signoff-10)
     - ECO 1 (eco1-03)
   * - full load
     - 15.48 mW
     - 15.58 mW
   * - quarter load
     - 5.67 mW (36.6%)
     - 5.70 mW (36.6%)
   * - idle
     - 1.32 mW (8.5%)
     - 1.34 mW (8.6%)

``make eco-final`` also compared the timing models with flat timing on this
layout (``build/eco/final/output_timing.txt``). At SS the models written
with the inputs' edges agree with flat output setup within 0.9 ps in every
group, and read output hold up to 31.8 ps optimistic, as the integration
notes state. ``make signoff`` of release 1.0 was not run again, because its
sources are unchanged since run signoff-11.

eco1-01: ECO 1, the request slot, on the routed database of release 1.0
=========================================================================

ECO 1 adds the request slot (Kermesite-IODC specification, section Request
slot) to the routed database of release 1.0, which ``make eco-signoff``
rebuilds first. The RTL and bench changes are the patches in ``eco/``. The
patched RTL was synthesized with the release's script (62,678 standard cells
and the ten macros), and ``scripts/eco_patch.py`` computed the edits from the
two netlists:

::

    registers of the routed netlist alone that hold a constant: 1
    points: 15215, changed 148, new registers and gates 44
    trial _044947_: covers 148, copies 5 cells, leaves 0 of 148 points differing, breaks 52
    trial _044948_: covers 148, copies 6 cells, leaves 0 of 148 points differing, breaks 46
    trial _044949_: covers 148, copies 7 cells, leaves 0 of 148 points differing, breaks 0
    rectify _029803_ as OR2x2_ASAP7_75t_R of its routed value and _044948_ (6 cells)
    register u_snoop_if.rsp_def_fifo[0][2]$_DFFE_PP_ holds a constant: removed, 3 loads moved
    check on fresh values: 15215 points compared, 0 differ
    scan: chains of [1683, 1684, 1684, 1683, 1683, 1684, 1684, 1684] take [5, 5, 4, 5, 5, 4, 4, 4] new registers

The snoop's issue, the one routed function that the change alters, is one
routed net. Its old driver now feeds an OR with the six new cells that say a
slot is open, and the OR drives the net, so the routed logic behind it keeps
its sizes and buffers. The 36 new flip-flops and 8 clock gates are copied
with their next-state logic. ``flow/eco_snoop_slot.tcl`` then placed the new
cells with every other cell locked, repaired and hold-buffered the new cells
alone, and rerouted the touched nets:

::

    eco_start slow setup_wns 47.3 setup_tns 0.0 hold_wns 24.4 hold_tns 0.0
    eco_start fast setup_wns 291.7 setup_tns 0.0 hold_wns 10.0 hold_tns 0.0
    eco_placed slow setup_wns 25.6 setup_tns 0.0 hold_wns 17.9 hold_tns 0.0
    eco cells_added 247
    eco nets_rerouted 94
    eco router_violations 0
    eco_routed slow setup_wns 48.5 setup_tns 0.0 hold_wns 17.4 hold_tns 0.0
    eco_routed fast setup_wns 291.6 setup_tns 0.0 hold_wns 6.8 hold_tns 0.0

Sign-off under ``signoff/iodc_eco1.toml`` (``--record``, which wrote the
ECO's 26 figures into ``runs/signoff.csv``):

::

    PASS  bench        16 of 16 items passed, 203 s
    PASS  equiv        6 of 6 items passed, 378 s
    PASS  coverage     3 of 3 items passed, 394 s
    PASS  slack        42 of 42 items passed, 495 s
    PASS  frozen       6 of 6 items passed, 536 s
    PASS  rtl          6 of 6 items passed, 1205 s
    PASS  mutants      2 of 2 items passed, 1650 s
    PASS  drc          3 of 3 items passed, 1656 s
    PASS  ir           2 of 2 items passed, 1721 s
    FAIL  goals        8 of 9 items passed, 0 s
            fail bench_inbound_per_cycle: 0.9994 (at least 1)
    SIGNOFF FAIL iodc-eco1 (not signed off): 28 passed; failed: goals

Sign-off's figures: setup slack 57.0 ps at SS and hold slack 6.4 ps at FF
(release 1.0: 54.4 and 8.3), cells added 294, removed 2, resized 0, moved 0,
nets rerouted 493 (bounds 300, 5, 0 and 600), worst request wait 8 cycles
(bound 12), static drop 1.59% at 67.3 mW, utilization 54.0%, 27 of 30 and 20
of 20 mutants with survivors 2, 4 and 24 as in release 1.0, 99.3% of lines
and 98.7% of branches.

The one miss is the locked sustained rate. The full-load run took 0.9994
requests a cycle, where release 1.0 took 1.000. A slot stops every bank's
snoops for up to five cycles, and the snoops that bunch up behind it then
hold off reads in the other banks, so a few bank queues fill and dispatch
waits. It stands in ``signoff/pending`` (review row EC-8), so the ECO is not
signed off and ``v1.1`` is not tagged.

Own checks on the ECO layout (``make eco-checks``), each also failing on its
planted fault:

::

    PASS insertion 320.8 ps, skew 67.9 ps on clk at the slow corner, macro clock pins included
    PASS gated share 99.9% is at least 90%
    PASS SLVT share 0.0% is at most 25%
    PASS utilization 54.0% is within 3 points of 54%
    PASS idle 8.7% and quarter 36.9% of full load
    PASS every SRAM enable has its access
    PASS 13595 scan flops on 9 chains
    RESET PASS: control outputs known from cycle 16 of reset to cycle 800
    checks 75284, errors 0, APB accesses 132   (BIST on the ECO netlist)
    PASS sources: 198 feed points in signoff/iodc_common.toml match the layout
    check_floorplan: all passed                 (chains of 1,688 and 1,689 flops)
    make eco-equivalence: equivalent            (ECO netlist against the patched RTL; verdict in tools/log_excerpts.rst)
    FIGURE request_wait_max 2007                (snoop storm on the release RTL: BENCH FAIL)

Standard-cell power at TT from the bench's runs on the ECO netlist, an
estimate on typical-only SRAM views, against release 1.0 (run signoff-10):

.. list-table::
   :header-rows: 1

   * - Workload
     - Release 1.0
     - Release 1.1
   * - full load
     - 15.48 mW
     - 15.48 mW
   * - quarter load
     - 5.67 mW (36.6%)
     - 5.71 mW (36.9%)
   * - idle
     - 1.32 mW (8.5%)
     - 1.34 mW (8.7%)

How it got there
----------------

Each attempt was judged on the ECO stage's timing, the clock check and the
sign-off command's logic group, and the next one fixed the cause found.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Attempt
     - Result
     - Cause and fix
   * - copy every changed register's cone from the new netlist (237 points)
     - setup -395.6 ps
     - The copies had the synthesis sizes and replaced repaired paths from
       the snoop buffer to the SRAM enables. The patch now drives the
       changed routed nets from small copies and keeps the logic behind them.
   * - rectify five routed nets, slot for the candidate's bank
     - setup -22.1 to +3.1 ps
     - The slot was selected by the candidate's bank, on the path from the
       snoop buffer through S0 to the SRAM enables. The slot now stops every
       bank, so the issue waits on the slot registers alone (RTL change).
   * - one rectified net, constant nets from tie cells
     - sign-off equiv: 5 registers differ
     - A rare event that looked constant in simulation was taken from a tie
       cell. No constant is now taken from the routed design, every reused
       net must match on a second draw, and every point is compared on a
       third.
   * - the same, after that fix
     - equiv: 1 register undecided
     - The new synthesis left out a register that only ever loads a
       constant. The patch removes it, ties its loads and steps its chain
       over it.
   * - new clock gates at x1 beside the unit's biggest gate
     - clock slew 67 ps; skew 107 ps
     - New gates now take the clock net of the nearest gate that drives its
       registers directly, sit among their registers, and get x2 drive for
       more than two registers (skew 64.7 ps).
   * - 32 new registers on one chain
     - floorplan check: chains 1,683 to 1,715
     - The new registers are shared out over the eight clk chains (1,688
       and 1,689 flops).

The first form of the slot was also changed after its review (review row
EC-1), and the bench followed each change of the interface (rows EC-4 to
EC-6).

Not run: a DRC of the whole die in one run (sign-off draws 76 of 378
windows), and a proof of the bound other than the enumeration of
``model/request_slot.py``.

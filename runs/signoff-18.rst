signoff-18: working run of release 2.3
=======================================

Release 2.3 is the metal-only change of run metal-01 on release 2.2's routed
database. ``make signoff-metal SIGNOFF_ARGS='-j 6 --record'`` ran in the
working build of commit 131b493, whose layout, views and own checks were
those of the change. It built release 2.2's layout (its DEF equal to the
release run's, MD5 cb0a0f61), then the change and its hand-off views, ran
``signoff run signoff/iodc_metal.toml --record``, which wrote the change's
figures to ``runs/signoff.csv`` under ``iodc-metal``, and every own check with
its planted fault. It took 59 minutes beside seeded DRC draws.

The bench of commit 8bf7f0c (run verify-01) landed while this run was under
way, and the run kept the bench of release 2.2 throughout. Sign-off's
``design``, ``bench``, ``coverage``, ``gatesim`` and ``mutants`` were then run
again with the new bench and ``--record`` in a clean clone of commit 8bf7f0c
with the change's netlist (``build/signoff-bench``): all passed in 13 minutes,
and no recorded figure changed.

::

    PASS  frozen       7 of 7 items passed, 273 s
    PASS  equiv        6 of 6 items passed, 293 s
    PASS  slack        42 of 42 items passed, 333 s
    PASS  rtl          6 of 6 items passed, 1091 s
    PASS  gatesim      24 of 24 items passed, 1862 s
    PASS  drc          3 of 3 items passed, 2150 s
    PASS  mutants      2 of 2 items passed, 2270 s
    PASS  goals        11 of 11 items passed, 0 s
    N/A   record       28 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS iodc-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=82
    PASS insertion 329.1 ps, skew 57.3 ps on clk at the slow corner, macro clock pins included
    PASS utilization 52.91% (cells and taps 11030.8 um2, macros 7490.6 um2, core 35006.6 um2) is at most 54.0%
    PASS idle 9.2% and quarter 36.9% of full load
    spare_used 0
    output timing: PASS, 0 failed
    make signoff: failed: none

Figures beside release 2.2
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 2.2 (signoff-17)
     - Release 2.3 (signoff-18)
   * - Skew on ``clk`` at SS, macro pins included (own check)
     - 73.5 ps
     - 57.3 ps
   * - Insertion on ``clk`` at SS (own check)
     - 328.6 ps
     - 329.1 ps
   * - Setup at SS, ``func`` / ``shift``
     - 64.0 / 7,059.1 ps
     - 64.0 / 7,059.1 ps
   * - Hold at FF, ``func`` / ``shift``
     - 11.3 / 6.1 ps
     - 11.3 / 6.1 ps
   * - Sign-off clock latency and skew (registers)
     - 280.5 / 47.0 ps
     - 280.3 / 47.2 ps
   * - Utilization
     - 52.91%
     - 52.91%
   * - Standard-cell power at TT, full / quarter / idle (estimates)
     - 14.00 / 5.17 / 1.29 mW
     - 14.00 / 5.17 / 1.29 mW
   * - Idle and quarter load as shares of full load
     - 9.2%, 36.9%
     - 9.2%, 36.9%
   * - Block power and static drop (estimates)
     - 66.8 mW, 1.58%
     - 66.8 mW, 1.58%
   * - Wire length, vias
     - 717,005 um, 972,235
     - 717,004 um, 972,472
   * - Timing models against flat timing, worst group
     - 2.5 ps
     - 2.3 ps
   * - Spare cells used
     - none
     - none; 850 unused, every kind within 29.8 um of every row place

The change costs no setup, hold, power or area. Hold at FF is the same to the
tenth of a picosecond because the moved feeds' new branches load nets whose
gated branches have margin, which is how they were chosen (run metal-01).

Worst paths
-----------

The three worst paths of each mode and check from sign-off's timing reports
(``timing/MODE/CORNER``), the same as release 2.2's::

    func  setup SS    64.0 ps  u_regs.event_count[0][0] -> u_regs.g_counter[0].value[30]
                      66.4 ps  u_regs.event_count[0][0] -> u_regs.g_counter[0].value[31]
                      70.4 ps  u_regs.event_count[2][0] -> u_regs.g_counter[2].value[31]
    func  hold FF     11.3 ps  u_apb_if.u_req_sync.stage2 -> u_apb_if.req_seen
                      11.5 ps  g_bank[0].u_bank.g_queue[6].stored[55] -> g_bank[0].u_bank.g_queue[3].stored[54]
                      11.6 ps  u_req_queue.g_wb[5].stored[1] -> u_req_queue.g_wb[0].stored[0]
    shift setup SS  7059.1 ps  scan_en -> u_table.g_entry[24].u_entry.req_q[47]
                    7060.0 ps  scan_en -> u_cmp_arb.ios_cmp_data[19]
                    7060.0 ps  scan_en -> u_cmp_arb.ios_cmp_data[5]
    shift hold FF      6.1 ps  scan_in[8] -> u_apb_if.apb_rdata[29]
                      11.3 ps  u_apb_if.u_req_sync.stage2 -> u_apb_if.req_seen
                      11.5 ps  g_bank[0].u_bank.g_queue[6].stored[55] -> g_bank[0].u_bank.g_queue[3].stored[54]

The functional hold paths run from a scan flip-flop's output to the next
one's scan input, which the functional constraints leave timed where
``scan_en`` is not held. The worst hold of all is the head of chain 8, whose
scan input meets the port's zero input delay.

Timing models
-------------

The first model comparison on the change failed: ``scan_en``'s shift model
was 6.3 ps optimistic at SS, beyond the 5 ps limit. On the change's layout
the path from ``pclk`` was 5.9 ps (rising) and 26.7 ps (falling) worse than
the path within ``clk``, which is all that a setup arc of ``clk`` carries
(1.5 ps on release 2.2's) (integration notes,
section Timing the models at chip level). The model writer now finds such
paths with the constraints' own port delays and moves the setup arcs by the
difference, and every group of both modes agrees within 2.3 ps, ``scan_en``
within 0.5 ps. The functional models and the other inputs are unchanged by
the fix, and its planted faults still fail the comparison.

::

    FAIL shift scan_en input setup SS: model 6.3 ps optimistic (flat 7040.0, model 7046.4)
    crossing_setup scan_en clk rise 5.881
    crossing_setup scan_en clk fall 26.692
      scan_en            -      -     -      -      -     - 7040.0 7040.5   0.5   93.4   95.7   2.3

Not checked here: the DRC of the windows that the change touched beyond
this run's default draw (run drc-draws-04), and the release bars (run
signoff-19).

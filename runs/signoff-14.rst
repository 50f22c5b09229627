signoff-14: first sign-off of the area recovery (failed)
========================================================

``make signoff`` with ``--record`` in the working build, on the flow of
commit efa6367: synthesis with the small-drive cells at high effort, the
chains stitched again by leaf net after the tree, hold repair with delay
cells, BUFx6f leaf buffers and taps without end cells (run area-02, trial
E11). The layout was E11's, to the byte, at 52.58% utilization.

Result
------

::

    FAIL  equiv        5 of 6 items passed, 388 s
            fail registers: 42 of 13704 registers' next states differ from the synthesised netlist:
            g_bank[2].u_bank.c4[33], g_bank[2].u_bank.c4[34], g_bank[2].u_bank.c4[35], g_bank[2].u_bank.c4[36],
            g_bank[2].u_bank.queue_recall[6][0] and 37 more
    FAIL  gatesim      13 of 24 items passed, 1271 s
            fail final/test=workload,home_rt=31: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
            BENCH ERROR cycle 83015: no snoop recall in the steady-state window
    FAIL  rtl          5 of 6 items passed, 1338 s
    SIGNOFF FAIL iodc (not signed off): 23 passed; failed: gatesim, equiv, rtl, power, ir

The final netlist failed eleven of the twelve bench runs, and power and drop
could not run on the failing workload. Placement, macros, grid, routing, LVS,
DRC (76 of 378 windows), slack (42 of 42), electrical and clocks passed, so
neither the small-drive cells nor the taps without end cells broke a rule.

Cause
-----

The placed netlist was proved equal to the RTL (``make equivalence-place``),
so the fault came after placement, in the chains' new stitch. Placement's
repair had driven the ``scan_out`` ports of chains 4 and 7 through inverters
of the logic: chain 7's last flop,
``g_bank[2].u_bank.g_queue[6].stored[26]``, fed ``scan_out[7]`` through the
synthesized inverter ``_082296_``, which also drives four loads of the bank's
logic, and then three repair inverters and the port's buffer. The re-stitch
walked back from the port to the old last flop and moved the input of the
first cell on that walk, ``_082296_``, to the new last flop, so bank 2's
logic read the wrong register.

Fix
---

The re-stitch now moves only the input of the port's own buffer, or the port
(commit 92a2d31); cells nearer the old last flop keep their inputs, and those
left with no load are removed. On the rebuilt layout ``make
equivalence-final`` (the placed job on the final netlist) proved the final
netlist equal to the RTL; its verdict line is in the tool notes' log
excerpts.

Trial E11 of run area-02 passed the scan check, which flushes every chain,
but no trial ran an equivalence check after placement, so none of them saw
the fault.

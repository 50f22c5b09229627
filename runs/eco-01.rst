Hold in shift mode at the ECO
=============================

Sign-off of the layout of run route-02 (timing, routing, placement, macros and electrical groups)
passed every functional item, and routing had no marker, open or short. In shift mode it failed hold
at the fast corner by a few picoseconds, besides the shift-mode setup failure of the constraints
(the crossing bound of 1.176 ns between pclk and clk also catches scan_en's pclk-relative input
delay; it is not a layout matter)::

    PASS  routing      6 of 6 items passed, 1166 s
    FAIL  slack        38 of 42 items passed, 616 s
            fail hold/shift/FF: -0.002803 ns (at least 0), scan_in[0] to
            u_req_queue.wb_entry[6][10]$_DFFE_PP_/SI; 3 of 37958 endpoints miss

The clock tree, routing and ECO stages repaired hold in the functional mode alone, whose
constraints time the scan ports only in part. The ECO stage now reads both modes, defines a slow
and a fast scene for the shift mode, and repairs hold in all four scenes; setup repair stays with
the functional mode.

.. list-table::
   :header-rows: 1

   * - ECO
     - Hold func fast (ps)
     - Hold shift fast (ps)
     - Setup func slow (ps)
     - Hold buffers added
   * - functional mode only, margin 5 ps
     - +10.0
     - -2.8 (sign-off)
     - +27.6
     - 1,326
   * - both modes, margin 0
     - +9.7
     - +3.3 (layout timer)
     - +27.7
     - 336

The second row rests on the layout's own extraction. Sign-off then timed the layout of run
power-01 (last row there), whose ECO repaired hold in both modes the same way: every functional
item passed, and in shift mode only the setup items of the constraints' crossing bound failed::

    FAIL  slack        39 of 42 items passed, 401 s
            fail setup/shift/SS: -1.8166 ns (at least 0), scan_en to g_bank[3].u_bank.c5_event[21]$_SDFF_PP0_/SE

In both layouts the state and queue SRAMs were half a track off the M4 grid in their placement and
were moved up by 24 nm in a copy of the clock tree database, as in run route-02.

irdrop-06: the SRAMs at their sign-off power, and a denser grid over the macros
==============================================================================

Run signoff-03 failed the static drop on VSS (2.75% against 2.4%) at the
request-queue register file's supply pin, with the state SRAMs next (1.5% to
1.6%). Sign-off counts each SRAM's Liberty power under the full-load workload
(2.42 mW for a tag macro, 2.43 mW for a state macro and 4.71 mW for a register
file) on top of the specification's figure, so a register file draws 5.9 mW on
8.4 by 28 um. The currents in the sign-off solution showed that current
crossing from the core's single M5 strap over the register file to M6, about
1.5 mA in each M5-to-M6 via.

The early drop run (``make irdrop``) was first given the same SRAM power. On
the grid of run irdrop-05 it then found the same spot (cells still at the flat
activity of 0.2, 86.5 mW in all)::

    VDD  Worstcase IR drop: 2.01e-02 V   Percentage drop: 2.87 %
    VSS  Worstcase IR drop: 2.36e-02 V   Percentage drop: 3.37 %
         worst node: u_req_queue.u_rf_high.u_rf VSS (119.20, 15.02)

The macro grid then got its own M5 straps (one of each rail every 2.16 um) on
the macros' M4 supply stripes and its own M6 straps (one of each rail every 2.7
um) that meet the M7 straps. On the same placement inputs::

    VDD  Worstcase IR drop: 9.04e-03 V   Percentage drop: 1.29 %
    VSS  Worstcase IR drop: 1.13e-02 V   Percentage drop: 1.61 %
         worst node: g_bank[3].u_bank.u_state.u_ram VSS (242.78, 21.89)

The trial global route of that placement had no overflow, with M5 at 13.4%
and M6 at 21.7% of their tracks (13.0% and 21.4% before). The estimate counts
about 33 mW of cell power where the workload gives about 14 mW, so it is
pessimistic; sign-off's run on the final layout decides.

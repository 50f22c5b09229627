signoff-02: power and static drop on the final layout
=====================================================

The sign-off command's power and drop checks (``--only power,ir``) ran on the layout of run final-02
(commit adea97d), after run signoff-01 could not run them because of the workload's name::

    PASS  power        4 of 4 items passed
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram7_256x32, fakeram_256x128, fakeregfile_64x64 is only what Liberty
                  and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  ir           2 of 2 items passed

Figures of the run: 67.5 mW at TT over the full-load run, of which 53.2 mW are the SRAMs at the
specification's full-rate figures and 14.3 mW the standard cells (3.8 mW of it in the clock network),
and a static drop of 1.75% (12.2 mV) against the limit of 2.4% at full-load power, which is 3% at
1.25 times that power. The drop rests on the SRAM figures of the specification, so it is an estimate.
The early estimate of run irdrop-04 on the placed design had given 1.73% and 1.82%.

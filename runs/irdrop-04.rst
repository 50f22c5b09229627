irdrop-04: early static drop of the grid
========================================

The grid of run placed-04 (M1 and M2 rails, M5 and M6 straps at 5.4 um, M8
bands and M9 straps of 1.6 um, M8 at 10.8 um and M9 at 10 um) was analysed on
the placed design at the typical corner, before the clock tree. Each bump was a
20 um square source on the 50 um bump grid, the SRAMs drew their figures at full
access rate (24.4 mW together), and the cells a flat activity of 0.2 toggles a
cycle, since the workload's activity is not read yet::

    Net              : VDD
    Total power      : 5.49e-02 W
    Worstcase IR drop: 1.38e-02 V
    Percentage drop  : 1.98 %
    Net              : VSS
    Worstcase IR drop: 1.12e-02 V
    Percentage drop  : 1.60 %

Both rails stay under the 2.4% of the supply that the specification allows at
full-load power, so the meshes were kept as they are. The figures are estimates:
the cell power rests on a guessed activity, the clock tree is missing, and the
SRAM power is the specification's figure, not a characterised one. Sign-off's
own drop analysis, with the workload's power and its feed-point model of the
bumps, decides.

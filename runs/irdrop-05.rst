irdrop-05: early static drop of the grid with M7 straps, fed at the bump crossings
================================================================================

The grid of run final-03 (RTL 18fdfa3) was analysed on its placed design at the
typical corner, before the clock tree (``make irdrop``). It differs from that
of run irdrop-04 in three ways: M7 straps of 0.544 um, one of each rail every
10.8 um, join the M6 straps to M8 in place of the M5 to M8 via stacks; each
rail has an M8 strap every 5.4 um and an M9 strap every 5.6 um, all 1.6 um
wide, in place of one every 21.6 um and 10 um; and each bump feeds only the
crossings of its rail's M8 and M9 straps within its 20 um square (116 points
under the eight VDD bumps, 82 under the seven VSS bumps), as the sign-off
configuration's feed points do, in place of the whole square. The SRAMs drew
their figures at full access rate and the cells a flat activity of 0.2 toggles
a cycle::

    Net              : VDD
    Total power      : 5.76e-02 W
    Worstcase IR drop: 5.91e-03 V
    Percentage drop  : 0.84 %
    Net              : VSS
    Worstcase IR drop: 6.81e-03 V
    Percentage drop  : 0.97 %

Scaled to the 67.5 mW of sign-off power in run signoff-02, the worse rail
would drop about 1.14%, under the 2.4% allowed at full-load power. The
figures are estimates: the cell power rests on a guessed activity, the clock
tree is missing, and the SRAM power is the specification's figure. Sign-off's
drop analysis on the final layout decides.

The trial global route of the same placement used 12.4% of M7 with the straps
in place and had no overflow on any layer, so the straps were kept at this
width and pitch.

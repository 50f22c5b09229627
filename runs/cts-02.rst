Macro clock ahead of the registers
==================================

Run on the placed database of run placed-01, clock tree stage, with the tree settings of variant a (run cts-01).

Every SRAM input needs 50 ps of hold at every corner. With the macro clock pins hung on the register
tree at the registers' mean arrival, hold repair added 3,567 buffers, nearly all at SRAM inputs, and
global routing then overflowed near the tag SRAMs' pin edges (see the route record of the same
placement).

The macro clock target was moved 30 ps ahead of the registers' mean arrival. This eases hold at
the macro inputs and gives the macros' read data a head start, at the cost of setup into the macros.
In the same run the hold margin of the stage went from 10 ps to 5 ps, so the two changes are not
separated in the figures below.

.. list-table::
   :header-rows: 1

   * - Setting
     - Hold buffers
     - Skew (ps)
     - Insertion (ps)
     - Setup slow (ps)
     - Hold fast (ps)
   * - at the mean, margin 10 ps
     - 3,567
     - 33.0
     - 317.4
     - +52.8
     - +10.0
   * - 30 ps ahead, margin 5 ps
     - 2,363
     - 52.9
     - 317.8
     - +49.2
     - +6.0

Skew now includes the macros' advance and stays under the 80 ps limit. Global routing of this
placement still overflowed, so the advance alone does not settle routability there.

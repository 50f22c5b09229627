Standard-cell power against full load
=====================================

The RTL of 07:13 (55,246 synthesized cells, TABLE_DEPTH 32) was taken through the flow to the
final views in a build folder of its own, with the same stage scripts. Its state and queue SRAMs
were half a track off the M4 grid, as in run route-02, and were moved up by 24 nm after the clock
tree so that detailed routing could reach their pins. The bench's workload, quarter and idle runs
then ran on the final netlist, and their activity over the bench's window gave the power at the
typical corner on extracted wires, macros left out.

.. list-table::
   :header-rows: 1

   * - Tree and route
     - Full (mW)
     - Quarter (mW)
     - Idle (mW)
     - Quarter share
     - Idle share
   * - BUFx12f to BUFx24, root BUFx24
     - 11.69
     - 4.77
     - 1.29
     - 40.8%
     - 11.0%
   * - BUFx12f and BUFx16f, root BUFx16f
     - 11.77
     - 4.87
     - 1.39
     - 41.3%
     - 11.8%
   * - BUFx8 to BUFx16f, root BUFx16f
     - 11.45
     - 4.75
     - 1.42
     - 41.5%
     - 12.4%
   * - first row, ungated clock nets at double spacing
     - 11.72
     - 4.77
     - 1.28
     - 40.7%
     - 10.9%

Idle meets its 15% and quarter load misses its 40% in every variant. At idle no clock gate
toggles, and 1.16 mW of the 1.29 mW is in the 74 buffers from the clock port to the 263 clk gates
and the macros' clock buffers; their nets carry about 55 fF each. Smaller tree cells gave more
levels and more power, so the strong cells stay. Double spacing on the ungated clock nets saves
0.02 mW and stays. Per cell group the quarter-load run has 34% of the full run's register power,
31% of its logic power and 60% of its clock power.

These runs were started with a home round trip of 47 cycles, the bench's setting for a table depth
of 48, while the RTL had a depth of 32 and the bench's own runs use 31. The full-load run then
reached only 0.865 requests a cycle (6,922 in 8,000 cycles) against 0.308 for the quarter run, so the
share was measured against a full load below the specified rate. The check now takes the plusargs of
the bench's runs from the design description, and run final-01 repeats the measurement at one
request a cycle. The same runs passed the SRAM enable check (no macro enabled at idle, every enable
with its access), the scan shift through all nine chains and the four-state reset check; the clock
check read 299.6 ps of insertion and 60.1 ps of skew, and utilization was 53.6%.

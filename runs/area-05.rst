area-05: parked requests, bank queues of 4 and a pool of TABLE_DEPTH + 25
=======================================================================

The parked-request trial (``trials/parked-requests``) parks a request whose
bank queue is full in its main entry. The parked picker, the flag in each entry
and the 54-way select of the parked entry's line cost about as much as three
slots of each bank queue, so the bank queues go from 7 to 4 operations, and
the area left in the frozen outline buys three more main entries. Areas are
the synthesis report with the 7,490.6 um2 of macros (synthesis settings of
release 2.5), and the final layout's cells and taps from the own utilization
check. Timing is the flow's own report of the final database (setup at SS,
hold at FF).

.. list-table::
   :header-rows: 1

   * - RTL
     - Synthesized cells (registers)
     - Synthesized area (um2)
     - Final cells and taps (um2)
     - Utilization (%)
     - Setup (ps)
     - Hold (ps)
   * - release 2.5 (queues of 7, pool + 22)
     - 68,354 (13,974)
     - 15,952.5
     - 11,058.8
     - 52.99
     - 42.2
     - 8.3
   * - parking of requests and writebacks, queues of 4, pool + 22
     - 69,809 (13,423)
     - 15,951.3
     -
     -
     -
     -
   * - as above with a completion queue of 12 that recall beats pass
     - 72,103 (13,872)
     - 16,201.5
     -
     -
     -
     -
   * - the trial: parking of requests, queues of 4, pool + 25
     - 72,593 (13,733)
     - 16,240.8
     - 11,278.4
     - 53.62
     - 46.8
     - 8.0
   * - the trial with placement repair of test_mode's nets
     - 72,593 (13,733)
     - 16,240.8
     - 11,362.9
     - 53.86
     - 41.9
     - 7.5

Parking with queues of 4 is area-neutral in synthesis. The three entries
add about 290 um2 there and 220 um2 in the layout, which left 0.38 points
below the 54% ceiling. On that layout the inverted test-mode select crossed
the core to the clk domain's reset synchronizer on one small inverter, 0.46
ns of slew at SS against 0.32 (sign-off electrical check), since repair
leaves the nets of a constant alone; the trial's placement lifts the
constant for its first repair, which buffers the net and leaves 0.14 points
below the ceiling. A completion queue of 12 with a second pick register
for recall beats (the third row, tried for the mixed load in run seeds-06)
would have needed about 250 um2 more on top of the three entries, beyond the
ceiling with the synthesis spread of about 100 um2 (run area-03), and it did
not hold the mixed load either.

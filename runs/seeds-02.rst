seeds-02: the full-load rate over 40 seeds with one entry kept
==============================================================

Run seeds-01 showed that the full-load rate is set by the cycles in which
dispatch waits for table entries, because dispatch has no cycle to spare at
the full rate. ECO 1 now lets a general request claim while two entries are
free, which keeps one for writebacks and releases, as the message model
checks for deadlock (release 1.0 kept two). ``make workload-seeds`` ran again
at commit eb55e56, on the release RTL and the ECO RTL with both of its
changes, under the ECO bench with the home picker rule of review row EC-9.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure (40 seeds)
     - release 1.0
     - ECO 1, first form (seeds-01)
     - ECO 1
   * - seeds at 1.0
     - 24
     - 29
     - 40
   * - mean, lowest rate
     - 0.99967, 0.9980
     - 0.99983, 0.9989
     - 1.00000, 1.0000
   * - seed 1 (sign-off's run)
     - 1.0000
     - 0.9994
     - 1.0000
   * - dispatch waits for entries, a run
     - 14 to 43
     - 11 to 36
     - 7 to 25
   * - deepest general queue
     - 14 to 30
     - 10 to 30
     - 7 to 26
   * - cycles the stack was held back, worst run
     - 16
     - 9
     - 0
   * - bench verdicts
     - 40 passed
     - 34 passed (EC-9)
     - 40 passed

The change was chosen on the cause and on a trial over seeds 2 to 40, which
all held the rate. Seed 1, the seed of the bench's full-load run and of the
sign-off goal, was first run after the change was fixed, and gave 1.0000
with 11 waits. The release figures are those of seeds-01 to the cycle; the
new bench rule changed only their verdicts.

The margin is thin. The general queue has room for about 27 requests before
the stack reaches its limit of 60, and the deepest queue of the 40 runs held
26. Dispatch still waits for entries, so a long enough run at the full rate
would hold the stack back (review row RV-3). The cost of the change, a
second recall answer that waits for a general completion when the table is
full, is review row EC-10.

The table of every run is ``runs/seeds-02.csv``, as ``make workload-seeds``
writes it.

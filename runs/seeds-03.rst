seeds-03: the full-load rate over 80,000 cycles, release 2.0 against 1.1
========================================================================

Release 2.0 dispatches a writeback or release beside a general request, so
that the general queue drains again after a dispatch wait (specification,
General queue at the full rate). The bench's full-load run now measures
80,000 cycles, ten times the window of release 1.1, and fails on any cycle in
which the I/O stack is held back at its limit of 60 outstanding general
requests, or on a general queue deeper than the 27 that the specification
gives it at a round trip of 31 (GQ_PEAK, read at the end of the run).

``make workload-seeds`` ran at commit 8e7562a: the full-load run at a round
trip of 31 over seeds 1 to 40, with ``scripts/dispatch_probe.sv`` bound in to
count the dispatch holds by cause (a to d of the specification) and the
writebacks dispatched. The table of every run is ``runs/seeds-03.csv``, as
the script writes it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (40 seeds)
     - Release 2.0
     - Release 1.1 (seeds-02, 8,000 cycles)
   * - seeds at 1.0 requests a cycle
     - 40
     - 40
   * - cycles the stack was held back, worst run
     - 0
     - 0 over 8,000 cycles
   * - deepest general queue
     - 7 to 18 (mean 11.4)
     - 7 to 26
   * - general head held, a run: (a) pool
     - 516 to 1,857
     - 7 to 25 dispatch waits for entries
   * - (b) bank queue full
     - 0 to 15
     -
   * - (c) bank queue taken by the writeback beside it
     - 203 to 558
     -
   * - (d) an older writeback still queued
     - 0 to 5
     -
   * - writebacks and releases dispatched, a run
     - 19,594 to 19,846
     -
   * - bench verdicts
     - 40 passed
     - 40 passed

The pool holds the general head more often than in release 1.1, because
two entries are kept for writebacks again and writebacks now claim beside
general requests. Each writeback's port cycle drains one request from the
queue, and a run dispatches about 19,700 of them against at most 1,900 holds
of causes (a), (b) and (d), so the queue stays shallow however long the run.

Round trips below 31, seeds 1 to 3 each, with the same probe (the sim of the
study, run by hand)::

    round trip   rate     held   deepest queue   pool holds   shared-bank holds
     4           1.0000   0      1, 1, 1         0            0
     8           1.0000   0      4, 7, 4         0            4 to 9
    16           1.0000   0      7, 1, 1         0            0 to 2
    24           1.0000   0      1, 3, 4         0 to 9       0 to 19
    28           1.0000   0      7, 10, 8        73 to 393    44 to 123
    31           1.0000   0      13, 10, 12      656 to 786   213 to 317

Release 1.1 under the same bench (its RTL of commit 9464865 with the two ECO
1 patches, built with the bench of commit c2a2892, seeds 1 to 21) held the
stack back in every seed, 24 to 71 cycles, at 0.9991 to 0.9997 requests a
cycle, and its ``workload`` run ends BENCH FAIL on the held cycles. Seeds 1 to
3 of it gave 32, 48 and 71 held cycles (0.9996, 0.9994 and 0.9991). The
long run therefore separates the two releases, as the 8,000-cycle window did
not.

Not run: mixes other than the bench's full-load mix (30% RdCur, 40% RdOwn,
30% WrPosted, a quarter of them hits, a directory kept full); the
specification argues the other mixes but no run measures them, and a mix
without writebacks has nothing to drain a hold (specification, General queue
at the full rate).

seeds-01: the full-load rate over 40 seeds
==========================================

The first form of ECO 1 (request slot only) missed the locked inbound rate in
its sign-off run eco1-01: the full-load run sustained 0.9994 requests a cycle
against 1.0. To find out whether the slot caused it, ``make workload-seeds``
(commit 8d95266) ran the full-load test (``+test=workload +home_rt=31``) with
seeds 1 to 40 on the release RTL and on the first form's RTL, both under the
ECO bench, with ``scripts/dispatch_probe.sv`` bound in. The probe counts the
cycles in which dispatch holds its head back, by cause, and the deepest
general queue.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24

   * - Figure (40 seeds)
     - release 1.0
     - ECO 1, first form
   * - seeds at 1.0
     - 24
     - 29
   * - mean, lowest rate
     - 0.99967, 0.9980
     - 0.99983, 0.9989
   * - seed 1 (sign-off's run)
     - 1.0000
     - 0.9994
   * - dispatch waits for entries, a run
     - 14 to 43
     - 11 to 36
   * - of them in runs at 1.0
     - 14 to 28
     - 11 to 27
   * - of them in runs below 1.0
     - 24 to 43
     - 29 to 36
   * - waits for bank room, for writeback entries
     - at most 4, at most 9
     - 0, at most 1

The slot is not the cause. In every run, dispatch had a head in every cycle
of the window and moved one operation a cycle, writebacks first, as fast as
the I/O stack offers them. Every cycle in which a general request waited for
the table's three free entries therefore added one request to the general
queue for good. The stack keeps at most 60 general requests outstanding, about
33 of them past dispatch, so the queue has room for about 27. Runs whose
waits since reset stayed under about 28 held the rate, and runs with more
held the stack back at its limit for 1 to 16 cycles. Release 1.0 met the
rate at seed 1 with 17 waits, and the first form of ECO 1 missed it there
with 31. Both forms miss it in about a third of the seeds.

Six seeds (7, 9, 11, 12, 18 and 24) failed the bench on both RTLs with one
error each, on a home request one cycle later than the ECO bench's snoop
model gave. The bench had left out that two entries can reach the home
picker in the same cycle (review row EC-9). The rates above are not
affected.

The fix taken into ECO 1 is one kept entry for writebacks instead of two
(review row EC-8, run seeds-02). The margin of release 1.0 is review row RV-3.

The table of every run, as ``make workload-seeds`` writes it, is
``runs/seeds-01.csv``.

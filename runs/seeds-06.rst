seeds-06: the all-miss load over more seeds, and the parked-request trial
========================================================================

Run seeds-05 had judged release 2.5's bank queues of 7 on 8 seeds of 400,000
cycles with snapshot reads alone. Seeds 9 to 24 of the same load, run with
release 2.5's probe bench (commit 0b0a572) and ``scripts/load_seeds.py
--first-seed`` of commit c53196a, lost 3 to 8 cycles in seeds 10, 13, 17, 18
and 21, and the general head was held for a full bank queue 0 to 16 times a
run (``seeds-06-release-2.5-rdcur-long.csv``). The load has no writebacks,
and dispatch claims one general request a cycle, so every hold stays in the
general queue. ``make all-miss-seeds`` now runs 24 seeds of this load and 16
of the mix over 400,000 cycles, so the target fails on release 2.5.

Trials
------

Each trial changed release 2.5's RTL; each was built as the probe bench and
run over the mixed load (seeds 1 to 4, 400,000 cycles) and over the five
RdCur seeds that release 2.5 lost.

.. list-table::
   :header-rows: 1

   * - RTL
     - RdCur, 5 seeds lost by 2.5
     - ``GQ_PEAK``
     - Mix, 4 seeds
   * - parking of requests and writebacks, queues of 4, pool + 22, a
       completion queue of 12 that recall beats pass
     - 5 hold
     - 1 to 3 (0 to 2 holds for the pool)
     - 3 lose 1 to 6 cycles
   * - as above with queues of 7 and no parking of writebacks
     - 5 hold
     - 1 to 5 (0 to 3 holds for the pool)
     - 2 lose cycles
   * - parking of requests and writebacks, queues of 4, pool + 22, release
       2.5's completion path
     - 5 hold
     - 1 to 3
     - 4 lose 2 to 4 cycles
   * - as above without parking of writebacks
     - 5 hold
     - 1 to 3
     - 2 lose cycles
   * - parking of requests and writebacks, queues of 4, pool + 25
     - 5 hold
     - 1 (no hold)
     - not run

With the completion queue, a probe of the main entries showed 11 completions
in the queue and 9 to 11 still in their entries in the mix, where recall
beats take a third of the port's cycles, and none in the queue with RdCur
alone, where the picker and the port both move one a cycle. Parking of
writebacks made three directed cases of ``races`` fail, whose writebacks no
longer wait in the writeback queue, and changed no result, so the trial
parks general requests only. Every remaining hold in the RdCur load was for
the pool, which the three entries of ``TABLE_DEPTH`` + 25 remove in these
seeds.

Parked-request trial
--------------------

The trial RTL (general requests parked, bank queues of 4, pool of
``TABLE_DEPTH`` + 25) is kept as ``trials/parked-requests/parked-requests.patch``
(see its README). ``make all-miss-seeds`` on the working tree of that RTL, with
the pool probe: ``seeds-06-all-miss.csv``,
``seeds-06-all-miss-rdcur.csv``, ``seeds-06-all-miss-long.csv`` and
``seeds-06-all-miss-rdcur-long.csv``. The depth-64 set ran the same RTL with
the top and the bench at 64, as ``make all-miss-depth64`` builds it
(``seeds-06-all-miss-depth64.csv``).

.. list-table::
   :header-rows: 1

   * - Set
     - Holding 1.0
     - Lost cycles
     - ``GQ_PEAK``
     - Waiting for home port, completion port; rest
     - Pool full
   * - RdCur, 40 x 40,000
     - 40 of 40
     - 0
     - 1
     -
     -
   * - RdCur, 24 x 400,000
     - 24 of 24
     - 0
     - 1 to 3
     - 7.6, 5.9; 37.1
     - 0.0%
   * - RdCur at depth 64, 4 x 400,000
     - 4 of 4
     - 0
     - 1
     - 7.8, 6.2; 37.2
     - 0.0%
   * - mix, 40 x 40,000
     - 33 of 40
     - 0 to 2
     - 14 to 24
     - 2.4, 10.2; 39.6
     -
   * - mix, 16 x 400,000
     - 1 of 16
     - 0 to 7
     - 15 to 24
     - 2.0, 10.9; 40.6
     - 37.7%

In the RdCur set the general head was held for the pool once in seeds 16 and
20 and never for anything else; the I/O stack was never held back. In the
mix the pool is full in 38% of the cycles, and the losses come from a full
writeback queue and, in a few seeds, from up to 2 cycles at the I/O stack's
limit; release 2.5 lost cycles in 7 of 8 seeds of 400,000 cycles
and 5 of 40 of 40,000 (run seeds-05), so the mix is no better. It stays open
(specification, General queue at the full rate; review row R2.6-2). The trial
is not adopted, because the sign-off command's mutant draw on its RTL caught
25 of 30 (review row R2.6-3).

seeds-04: the full rate of release 2.4 over 40 seeds
====================================================

Release 2.4 has a main pool of ``TABLE_DEPTH`` + 22 entries and bank queues
of 6 operations (run area-03). Three loads ran at a round trip of 31 over
seeds 1 to 40 in Verilator, on the tree of commit 4ccb66c, with the
dispatch, home picker and window probes bound in:

- ``make workload-seeds``: the full-load run, 80,000 cycles
  (``runs/seeds-04.csv``);
- ``make all-miss-seeds``: every request a miss, RdOwn one half, WrPosted and
  RdCur a quarter each, 40,000 cycles after 6,000 of warm-up
  (``runs/seeds-04-all-miss.csv``), and the same with RdCur alone
  (``runs/seeds-04-all-miss-rdcur.csv``).

The tables are as the scripts write them.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (40 seeds)
     - ``workload``
     - ``all_miss``
     - ``all_miss``, RdCur alone
   * - seeds at 1.0 requests a cycle
     - 40
     - 30
     - 39
   * - worst seed
     - 1.0000
     - 39,998 of 40,000 (0.99995), 2 held cycles
     - 39,992 of 40,000 (0.9998), 8 held cycles
   * - deepest general queue (``GQ_PEAK``)
     - 3 to 17
     - 19 to 27
     - 1 to 18
   * - general head held for the pool, a run
     - 26 to 257 (with bank and older writeback holds)
     - 13,237 to 13,569
     - 0
   * - general head held for a full bank queue, a run
     - 
     - 4 to 32
     - 0 to 17
   * - writebacks and releases dispatched, a run
     - about 19,800
     - 15,647 to 15,942
     - 0

The full-load run keeps the rate in every seed, with the general queue at
most 17 deep against the room of 27 (18 over the same seeds in release 2.2,
run seeds-03).

With every request a miss, 10 seeds lose one or two cycles of 40,000 (seeds
7, 10, 13, 15, 16, 19, 20, 28, 34 and 36), and with RdCur alone seed 37 loses
8, after 17 holds for a full bank queue. In the mixed load every transfer
brings exactly one beat to the completion port: a general request its
completion, and a writeback or release the Recall that it answers. The port
then runs at its capacity of one beat a cycle, and each cycle in which it has
nothing to send, because the next completion waits for stream order or for
the home, is lost for good. The pool and the general queue only put off the
point at which the I/O stack reaches its limit of 60; the general head is
held for the pool in about a third of the cycles. In run area-03 bank queues
of 8 lost cycles in 3 of 40 seeds, at 55.08% utilization. The item stands in
signoff/pending.

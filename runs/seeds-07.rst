seeds-07: the all-miss loads on release 2.6
==========================================

``make all-miss-seeds`` and ``make all-miss-depth64`` ran on the RTL of
commit 723a3a6 (parked requests, bank queues of 4, pool of ``TABLE_DEPTH`` +
25, the two highest entries without general-request logic), with the bench
and probes of that commit, in Verilator at the make targets' thread counts.
The tables are ``seeds-07-all-miss*.csv``.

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
     - 6.0, 4.2; 36.1
     - 0.0%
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
     - 1 or 2 in 7 seeds
     - 14 to 24
     - 2.4, 10.2; 39.6
     - 33.2%
   * - mix, 16 x 400,000
     - 1 of 16
     - 1 to 7 in 15 seeds
     - 15 to 24
     - 2.0, 10.9; 40.6
     - 37.7%

Snapshot reads alone now hold the full rate in every seed, where release
2.5 lost 3 to 8 cycles in 5 of 24 seeds of 400,000 cycles (run seeds-06):
no request waits at the head of the general queue for its bank queue, and
the pool is never full. The figures equal those of the parked-request trial
in run seeds-06 seed by seed, as the two RTLs differ only in logic that no
input reaches.

The mixed load is unchanged from the trial and from release 2.5: the pool
is full in about 38% of the cycles, about 11 decided completions wait in
their entries for the completion port, and a writeback that finds no free
entry fills the writeback queue (review row R2.6-2, run area-06).

Parked requests were injected 2,838 times in the short RdCur set, 15,412 in
the long one and 55 to 60 a thousand cycles in the mixed sets, and none of
them carried a retry mark: these loads never recall or write back the line
of a parked request, so they do not reach that path.

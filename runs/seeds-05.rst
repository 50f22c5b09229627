seeds-05: the all-miss load over long runs
==========================================

The all-miss load (``+test=all_miss``, specification section General queue
at the full rate) was run with windows of 200,000 and 400,000 cycles as
well as the 40,000 of ``make all-miss-seeds``, since a loss at the full rate
that stays in the general queue grows with the length of the run. Every run
used the bench of commit 51c0d65 (``+window`` sets the window and a long
window reports the held cycles after every 50,000) with the dispatch, home
picker and window probes bound in, built by Verilator as the probe bench is
built, at a round trip of 31. The RTL trials are:

- release 2.4: commit a940e8f's RTL, bank queues of 6, pool of
  ``TABLE_DEPTH`` + 22;
- queues of 7 and queues of 8: release 2.4's RTL with only the bank queue
  depth changed;
- release 2.5: commit 438688e's RTL (bank queues of 7 with the smaller slot
  of run area-04), pool + 22;
- pool + 24: release 2.5's RTL with ``main_entries()`` returning
  ``TABLE_DEPTH`` + 24 and the bench's ``MAIN_ENTRIES`` changed to match.

The release 2.5 rows come from ``make all-miss-seeds`` on commit 64098f0's
tree (the RTL of 438688e), whose four sets are in
``seeds-05-all-miss.csv``, ``seeds-05-all-miss-rdcur.csv``,
``seeds-05-all-miss-long.csv`` and ``seeds-05-all-miss-rdcur-long.csv``; the
release 2.4 RdCur long set is in ``seeds-05-release-2.4-rdcur-long.csv``.
The other trials were read from their summaries only.

RdCur alone
-----------

Every request a RdCur miss, nothing allocated, a snoop every other cycle:

.. list-table::
   :header-rows: 1

   * - RTL
     - Window, seeds
     - Holding 1.0
     - Held cycles
     - General head held for a full bank queue
     - ``GQ_PEAK``
   * - release 2.4 (queues of 6)
     - 400,000, 1 to 6
     - 0 of 6
     - 12 to 32
     - 19 to 42
     - 13 to 19
   * - queues of 7
     - 400,000, 1 to 8
     - 8 of 8
     - 0
     - 2 to 6
     - 4 to 8
   * - queues of 8
     - 400,000, 1 to 6
     - 6 of 6
     - 0
     - 0 to 4
     - 3 to 6
   * - release 2.5
     - 40,000, 1 to 40
     - 40 of 40
     - 0
     - 0 to 4
     - 1 to 5
   * - release 2.5
     - 400,000, 1 to 8
     - 8 of 8
     - 0
     - 2 to 6
     - 4 to 8

In release 2.4's seed 1 the I/O stack was held back 0 times up to 100,000
cycles, then 5, 11, 24, 26, 32 and 32 times at each further 50,000. The
release 2.5 rows equal those of queues of 7 figure for figure, as the
smaller slot changes no cycle. With no writeback to drain them, the holds
stay in the general queue: at 2 to 6 in 400,000 cycles the room of 27 would
be reached after some millions of cycles.

Mixed all-miss load
-------------------

RdOwn one half, WrPosted and RdCur one quarter each, every ownership miss
evicting once the directory is full, recalls answered 1 to 4 cycles after
their beat:

.. list-table::
   :header-rows: 1

   * - RTL
     - Window, seeds
     - Holding 1.0
     - Lost cycles (stack at its limit, or ready low)
     - General head held for the pool (mean)
     - ``GQ_PEAK``
   * - release 2.4 (queues of 6)
     - 200,000, 1 to 6
     - 5 of 6
     - 1 (ready low)
     - 65,879
     - 21 to 27
   * - queues of 8
     - 200,000, 1 to 6
     - 4 of 6
     - 1 to 2
     - 65,845
     - 19 to 27
   * - release 2.5
     - 40,000, 1 to 40
     - 35 of 40
     - 1 to 3, or ``GQ_PEAK`` 28
     - 13,399
     - 18 to 28
   * - release 2.5
     - 400,000, 1 to 8
     - 1 of 8
     - 1 to 9, or ``GQ_PEAK`` 29
     - 131,568
     - 23 to 29
   * - pool + 24
     - 40,000, 1 to 40
     - 39 of 40
     - 1 (ready low)
     - 13,346
     - 16 to 24
   * - pool + 24
     - 400,000, 1 to 8
     - 3 of 8
     - 1 to 5
     - 131,400
     - 20 to 26

The pool holds the general head in about a third of the cycles (the counts
run over the whole test, warm-up included), with 22 or 24 entries beyond
the round trip and with bank queues of 6, 7 or 8 alike.

Where the entries wait
----------------------

Two more probes, ``scripts/entry_life_probe.sv`` and
``scripts/completion_port_probe.sv``, were bound in beside the others on the
RTL with queues of 8 and run at seed 5 (mixed, 80,000 and 400,000 cycles)
and seed 1 (RdCur, 80,000 cycles). From cycle 7,000 on:

.. list-table::
   :header-rows: 1

   * - Run
     - General entry life (claimed / home queue / at the home / waiting for the port)
     - Writeback entry life
     - Mean free entries
     - Port cycles with a beat
     - Completions waiting for the port (mean)
   * - RdCur, 80,000
     - 3.6 / 6.3 / 33.0 / 5.1
     - none
     - 6.3
     - 79,594 of 80,016
     - 5.0
   * - mixed, 80,000
     - 3.6 / 1.7 / 27.6 / 25.0
     - 3.4 / 2.4 / 33.0
     - 3.6
     - 79,639 of 80,084
     - 15.4
   * - mixed, 400,000
     - 3.6 / 1.7 / 27.5 / 25.3
     - 3.4 / 2.3 / 33.0
     - 3.4
     - 399,617 of 400,084
     - 15.6

In the mixed load of 80,000 cycles 30,169 of the 79,639 beats were Recalls,
and no cycle without a beat had a completion that was ready but held by
stream order, a lock or a lost pick: the port sent a beat whenever one was
ready, and nothing was ready in 445 cycles. Over 400,000 cycles nothing was
ready in 459, and in 8 more an eligible completion had not yet reached the
pick register. Every transfer brings exactly one beat, so the port runs at its
capacity and the general completions' backlog of about 15 stays in the main
entries; the pool, full in a third of the cycles, holds the general head,
and the general queue wanders between those holds and the writebacks that
drain it. A pool of 24 entries beyond the round trip was held as often.
The load without writebacks has a backlog of 5 and 6 free entries on
average, and only full bank queues hold its general head.

Conclusion
----------

Bank queues of 7 ended the loss of the load without writebacks in every run
made (8 of 8 seeds of 400,000 cycles, where release 2.4 lost cycles in all
6), and release 2.5 takes them; its holds are rarer, not gone. The mixed all-miss load is limited by the
completion port, which the interface gives one beat a cycle: neither deeper
bank queues nor a larger pool removed its losses, which stay open in
``signoff/pending``.

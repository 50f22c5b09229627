area-06: parked requests adopted, and a completion queue for the mixed all-miss load
===================================================================================

Release 2.6 takes the parked-request trial of run area-05 into the RTL (bank
queues of 4, pool of ``TABLE_DEPTH`` + 25) and leaves the general-request
logic out of the two highest main entries, which a general request never
claims. Its synthesis counts 72,974 standard cells, 13,727 of them registers,
and 16,254.6 um2 with the 7,490.6 um2 of macros, against 16,240.8 um2 for the
trial RTL and 15,952.5 um2 for release 2.5. Its final layout (``make
final-layout`` at 8 threads) fills 53.77% of the frozen outline (cells and
taps 11,334.1 um2), with flow setup +69.3 ps at SS and hold +8.8 ps at FF and
no router violation.

Completion queue trials
-----------------------

The mixed all-miss load (RdOwn one half, WrPosted and RdCur one quarter each,
every ownership miss evicting) keeps its completions waiting for the port in
their main entries. The I/O stack offers a request in every cycle and the
completion port sends at most one beat a cycle, so the count of general
requests outstanding never falls. It is set when the run starts, with about
``R`` + 12 cycles of requests accepted before the first completion, and rises
by each cycle in which the port had nothing to send. Once a third of the
inbound beats are writebacks, whose Recall left before them, only about 27 of
those requests are in the pipeline and at the home, and the rest wait,
decided, for the port.

The trials moved those completions out of the pool into a queue at the port
(``trials/completion-queue``): the table picks a completion and a recall beat
in the same cycle, recall beats pass queued completions, and a recall whose
location a queued Grant, Commit, RetryGranted or hit names waits for it. Each
row below was run over 400,000 cycles after the warm-up of the load, seeds 1
to 3 of each load in the four-state simulator unless marked; areas are the
flat synthesis with macros (release 2.6 RTL: 16,254.6 um2). The two
Verilator rows ran an earlier form of the same RTL, before the two highest
entries lost their general-request logic and before the queue's pointers
allowed any depth. Neither change is meant to alter a cycle: seed 3 of the
mixed load at + 22 and 16 beats gave the same probe counts in Verilator on
the earlier form and in the four-state simulator with the entries changed
(62,845 holds for the pool, one cycle lost).

.. list-table::
   :header-rows: 1

   * - Pool, queue beats, bank queue
     - Synthesized area (um2)
     - Mixed load
     - RdCur alone
     - Queue mean and peak (mixed)
   * - + 22, 16, 4 (Verilator, seeds 1 to 4)
     - 16,293.3
     - 3 of 4 (seed 3 lost 1 cycle)
     - 3 of 4 (seed 1 held at the limit 1 cycle)
     - 15.2, 16
   * - + 22, 32, 4 (Verilator, seeds 1 to 4)
     - 16,595.7
     - 4 of 4
     - not run
     - 25.8 to 29.4, 32
   * - + 24, 24, 2
     - 16,337.4
     - 0 of 3 (1 or 2 cycles lost, writeback queue full)
     - 2 of 3
     - 23.1, 24
   * - + 25, 24, 2
     - 16,436.7
     - 0 of 3
     - 2 of 3
     - 23.1, 24
   * - + 25, 16, 3
     - 16,412.1
     - 1 of 3
     - 3 of 3
     - 15.2, 16
   * - + 25, 16, 4
     - 16,499.2
     - 3 of 3 (pool full in up to 6.7% of cycles)
     - 3 of 3
     - 15.2, 16
   * - + 25, 32, 4 (the trial as committed)
     - 16,806.1
     - 3 of 3 (pool full in no cycle)
     - 3 of 3
     - 25.8 to 29.4, 32

The queue fills to its depth in every mixed run: about 28 completions wait
for the port once the load is steady. Bank queues of 2 or 3 make writebacks,
which are not parked, wait for their bank queue, and the general head then
waits behind them (13,500 to 13,800 holds for an older writeback a run with
queues of 2, against 600 to 740 with 4). The smallest configuration that held
both loads in every seed run, a pool of ``TABLE_DEPTH`` + 25 with a queue of
16, needs 245 um2 of synthesized area beyond release 2.6, and the layout of
release 2.6 leaves 0.23 points of the 54% ceiling, about 80 um2 of placed
cells. The queue stays a trial, and the mixed load stays open
(``signoff/pending``, review row R2.6-2).

Not run: the bench's twelve runs and the sign-off checks on the trial RTL,
the RdCur set with a pool of ``TABLE_DEPTH`` + 22 and a queue of 32, and any
layout of the trials.

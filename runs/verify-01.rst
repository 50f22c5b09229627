verify-01: the open verification rows of release 2.2
====================================================

Release 2.2's RTL (that of commit 83c4d1d, unchanged at cc2eef8) was run
under a bench with new runs and checks: a full-load run without writebacks,
the request slot cases, directed cases for mutants that survived two further
draws, and an exact check of the cycle of every snoop answer whose decision
the snoop model times. The twelve runs of ``design.json`` are those of the
release and pass in Verilator and in the four-state simulator. ``races`` now
ends with the new cases and takes 58,568 to 58,887 cycles instead of 32,522 to
32,846. Sign-off's design and bench checks pass with it
(``build/signoff-bench-verify``, 72 s), and the twelve runs take 22.4 s
together there. The new runs are not in ``design.json``, because sign-off
takes at most twelve runs. After the seed runs below, a comment and one
merged condition of the bench changed; with that final text the twelve runs
pass again in Verilator (27.8 s together) and in the four-state simulator
(38.2 s), as do ``request_slot`` and ``no_writeback`` at seed 1.

Full load without writebacks
----------------------------

``make no-writeback-seeds`` ran ``+test=no_writeback +home_rt=31`` with seeds 1
to 40 in Verilator, with the dispatch, home picker and window probes bound in
(``build/no-writeback-seeds``, 89 s on six threads, 11.9 to 15.3 s a run). The
I/O stack first takes the 256 lines of the load's sets, then sends only
snapshot reads, hits and untracked lines, so nothing is allocated or written
back. Every seed passed. The table of every run is
``runs/verify-01-no-writeback.csv``, as ``scripts/load_seeds.py`` writes it,
beside that of ``workload`` under the same bench
(``runs/verify-01-picker.csv``, ``build/picker-seeds``, 91 s).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure (40 seeds, min / mean / max)
     - ``no_writeback``
     - ``workload``
   * - requests a cycle in the 80,000-cycle window
     - 1.0000 in every seed
     - 1.0000 in every seed
   * - cycles the stack was held back at 60
     - 0
     - 0
   * - ``GQ_PEAK`` (limit 27)
     - 9 / 9.0 / 9
     - 7 / 11.4 / 18
   * - deepest general queue in the window
     - 1 / 1.4 / 6
     - 5 / 7.7 / 14
   * - general head held in the window, pool
     - 0
     - 313 / 569.4 / 1,478
   * - general head held in the window, other causes
     - 0 / 0.3 / 5 (full bank queue)
     - 136 / 257.9 / 477
   * - writebacks and releases dispatched
     - 0
     - 19,594 / 19,696.1 / 19,846

``GQ_PEAK`` reads 9 in every ``no_writeback`` seed because it counts from reset,
and the 256 allocations before the window, sent 32 at a time, reach that
depth. A first form of the run sent them all at once and read 34 at seed 1,
which is why they are grouped. Without writebacks nothing drains the general
queue while the stack sends a request every cycle, so each hold stays in it:
seed 3 was held 5 times for a full bank queue and its queue grew from 1 to 6.
No hold came from the pool. A long enough run would fill the queue's room at
this rate too, in millions of cycles at 0.3 holds a window, so the run shows
margin, not a bound.

The run's checks were seen to fail at a round trip of 60, beyond the table's
depth::

    BENCH ERROR cycle 84159: 73623 requests in the 80000 cycles of a full-load window without writebacks
    BENCH ERROR cycle 84159: the I/O stack was held back at its limit of 60 in 6377 cycles of the full-load window

and the script's with a queue limit of 8 on seeds 1 and 2 (``--queue-limit
8``, exit 1, "seed 1 (general queue 9 over 8)").

Request slot (review row EC-6)
------------------------------

``+test=request_slot`` at seeds 1 to 3 (0.11 to 0.13 s in Verilator) and the
same cases at the end of each ``races`` seed all give the cycles that the
interface fixes, counted from the RdCur miss's transfer: in form 0 the quiet
snoops of the bank are answered at 8 and 9, the other bank's at 19 and 20,
and the home request comes at 17; in form 1 at 15, 21 and 22, and 18. In every
case the model timed the read and every immediate answer exactly. Run alone,
the cases failed on copies of ``iodc_snoop_if`` with a slot of four or six
cycles, runs of four-cycle gaps, the slot after the second or fourth snoop of
a run, or no slot, and on copies of the model with the same changes, no
hold-off in a recall's write cycle, or runs counted from the head's first
cycle. Runs of six-cycle gaps pass, and cannot be seen at the ports (bench
notes, Limits of the bench)::

    request slot, form 0, bank 0: answers at 8 9 19 20 cycles after the miss's transfer (the last two of bank 1), home request at 17
    request slot, form 1, bank 0: answers at 15 21 22 cycles after the miss's transfer (the last two of bank 3), home request at 18

The exact answer check judged 4,321 answers in ``workload``, 1,199 in
``quarter`` and 1,142 or 1,143 in each ``races`` seed, with no error in any
run or seed above.

Home picker meetings (review row EC-9)
--------------------------------------

``make picker-seeds`` ran ``workload`` at seeds 1 to 40 with
``scripts/home_picker_probe.sv``, which counts the cycles in which two or more
bank results reach the home picker and whether the bench judged one of their
home requests exactly on a timed read. There were 256,096 such cycles, with
265,937 entries that went behind. The bench judged 18 of them, at most one a
seed, and the entry that went behind in 6 (seeds 7, 9, 11, 12, 18 and 24).
Meetings by seed, 1 to 40::

    6259 6475 6336 6421 6302 6325 6446 6455 6483 6375 6388 6304 6384 6303 6379 6433 6393 6333 6390 6367
    6363 6363 6475 6491 6365 6544 6334 6289 6425 6509 6471 6441 6437 6414 6452 6471 6479 6448 6428 6346

Meetings judged by seed: one at seeds 2, 7, 9, 11, 12, 16, 18, 23, 24, 25, 28,
31, 33, 34, 35, 37, 38 and 39, none at the others. In ``no_writeback`` there
were 9,082 meetings, and the bench judged none.

Mutant draws
------------

``signoff run signoff/iodc.toml --only mutants --seed N -j 6`` ran for seeds 2
and 3 with the bench as released (``build/signoff-mutants-2``, 318 s;
``build/signoff-mutants-3``, 373 s), and again with the new cases
(``build/signoff-mutants-2-after``, 336 s; ``build/signoff-mutants-3-after``,
371 s). The default draw ran once with the new cases
(``build/signoff-mutants-1-after``, 269 s)::

    FAIL  mutants      1 of 2 items passed, 371 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Draw
     - Released bench
     - With the new cases
     - Survivors left
   * - seed 2
     - 28 of 30, 15 of 20
     - 29 of 30, 17 of 20
     - 20, 103, 105, 109
   * - seed 3
     - 23 of 30 (fail), 18 of 20
     - 25 of 30 (fail), 19 of 20
     - 10, 13, 15, 18, 22, 95
   * - default
     - 27 of 30, 20 of 20 (release)
     - 27 of 30, 20 of 20
     - 1, 4, 25

The new cases caught mutants 8, 96 and 100 of seed 2 and 1, 17 and 106 of seed
3, each also by hand on a copy of the RTL. The survivors left are equivalent
at the ports or change only an order that the interface leaves free; the bench
notes give each argument. Seed 3 therefore misses the whole-draw bar of 26 by
one, with no mutant left that a port check could catch.

Not run or unchecked
--------------------

The no-writeback mix was measured at one round trip (31) and one set of
opcode and untracked shares. The mutants were applied by hand in the
four-state simulator only; the sign-off draws ran them in Verilator. The three
free-order mutants were applied in both readings of the flattened ``level``
index, since the draw names only the bit, and mutant 1 of seed 3 for streams 5
and 31, since the draw does not name the stream.

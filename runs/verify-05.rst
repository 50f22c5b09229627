verify-05: bench cases for parked requests
==========================================

Release 2.6 parks a tracked general request whose bank queue is full in its
main entry (specification, section Parked requests). No bench case made a
bank queue fill on purpose, so two cases were added at the start of
``races``, written from the specification and the interface (see the
testbench README, Directed meetings). The bench keeps its twelve runs. The
RTL is that of commit 5c2d672, unchanged at commit 825262f. The branch's own
specification and interface do not yet hold the section Parked requests and
the new form of section Handshakes, and the cases follow the text of those
sections as it stands in the main working copy.

A temporary probe of the dispatch unit, not committed, showed in all three
``races`` seeds that the burst parks six requests and that the recalled read
is parked and injected with its retry mark set by both the recall entry and
the writeback entry of its line. The read of the parked line from a fifth
stream reached C2 one cycle after that line's request was parked.

The faults
----------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Place
     - Fault
     - Failing message (``races`` seed 1)
   * - ``iodc_dispatch.sv`` line 179
     - ``wb_op.retry`` of an injected request forced to 0
     - "parked read of line 00025ca7b6, recalled: the request of stream 9 for
       line 00025ca7b6 completed Done, not Retry", and the younger request of
       its stream "completed Grant0, not Retry or RetryGranted"
   * - ``iodc_dispatch.sv`` line 214
     - ``room`` also needs ``direct`` for a bank operation, so the general
       head waits for its bank queue as before parking
     - "GQ_PEAK reads 12, more than 2"

Each faulty copy was made under ``/var/cache/wt-tb2-faults`` and run with
``races`` seed 1 in the four-state simulator only.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Four-state simulator
     - Verilator
   * - twelve runs, unchanged RTL
     - 12 passed, 59.6 s
     - 12 passed, 49.8 s
   * - ``races`` seeds 1, 2, 3
     - 5.1, 4.2, 5.3 s
     - 6.8, 6.0, 5.6 s

Both sets of runs were timed while the other simulator's runs or build used
the machine, so the times are not comparable with the 40 s of the sign-off
bench check, and the time the new cases add was not measured. The burst reads
``GQ_PEAK`` 1 in all three seeds.

Not run or not covered
----------------------

The sign-off bench, mutant and coverage checks were not run. The faults were
run in one seed and one simulator. Which of the three retry marks of an
injected request (recall entry, writeback entry, recall in its bank's C5)
acts is not visible at the ports, and no case aims at the C5 mark or at an
eviction of a parked request's line. The Retry of the read of a parked line
from another stream would be the same without parking, so no fault of the
parking logic was shown to fail it.

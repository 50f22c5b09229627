verify-03: bench cases for two faults that passed every run
===========================================================

Two one-line faults put into release 2.5's RTL passed all twelve bench runs.
Each was given a bench case written from the specification and the
interface, which reaches only the ports. The RTL in every run below is
release 2.5's (the ``rtl/`` of commit 0b0a572, unchanged at commit 9c8555c),
and the bench is that of commit 9c8555c. No RTL was changed.

The faults
----------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Place
     - Fault
     - What it does
   * - tag bank, pseudo-LRU update
     - ``next[2] = ~way[1];`` for ``next[2] = ~way[0];``
     - a hit or allocation of way 2 leaves the right bit pointing at way 2
       itself, so that the right half's next victim is the way just used
   * - snoop interface, response credits
     - the ``clk`` reset's ``rsp_credit_seen <= 1'b0;`` removed
     - the register that samples ``snp_rsp_crd`` keeps its value through the
       reset, so that a pulse sampled at the first ``clk`` edge after
       ``rst_n`` falls, before the domain's reset acts, is counted as a
       response credit once the reset ends

No earlier run checked the victim of a full set after hits, and none had a
case that sends a response credit pulse in the cycle in which ``rst_n``
falls; both faults passed all twelve runs.

The cases
---------

Victim tree (``races``). An empty set of a random bank is filled in way order
by four ownership misses of stream 0, its line of way ``a`` is hit by
another stream, then its line of way ``b``, each completed before the next
request, and a fifth line misses into the set. The bench keeps the tree from
the specification's rule (section Directory: every allocation and every hit
of a general request sets the tree bits on the way's path to point away from
it) and wants the fifth line at the way the tree points to, with that way's
line alone recalled. The 16 ordered pairs ``(a, b)`` are shared among the
seeds by ``(4a + b) mod 3``, so seeds 1 to 3 run 5, 5 and 6 of them and
together all 16.

Credit pulse as ``rst_n`` falls (end of ``reset_clk``). With response credits
held back since a reset, the mesh stop drives one ``snp_rsp_crd`` pulse at a
falling edge of ``clk``, and ``rst_n`` falls 0.1 ns later; the bench checks
that the pulse was driven. After four cycles of reset and the reset sequence
a snoop to a line the block does not hold is sent with no response credit
granted since the reset. Both sides clear their credits with the reset
(interface, sections Credits and Resets), so the snoop must be unanswered 120
cycles later, and answered once credits are granted again.

Results
-------

Verilator (built as the sign-off command builds the bench) and the
four-state simulator, each on release 2.5's RTL and on a copy with one fault:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - RTL
     - ``races`` seeds 1, 2, 3
     - ``reset_clk``
     - other ten runs
   * - release 2.5
     - pass, pass, pass
     - pass
     - pass
   * - pseudo-LRU fault
     - pass, fail, fail
     - not run
     - not run
   * - credit register fault
     - not run
     - fail
     - not run

Both simulators gave the same verdicts and messages. Seed 1 runs no pair
that shows the pseudo-LRU fault, since only a hit on way 2 followed by a hit
on way 0 or 1 leaves the tree pointing at way 2 with the right half chosen
(pairs (2, 0) and (2, 1), in seeds 2 and 3). The failures, in Verilator:

::

    races seed 2, pseudo-LRU fault (seed 3 the same at cycle 5296, for hits on ways 2 then 1):
    BENCH ERROR cycle 5290: set filled in way order, hits on ways 2 then 0: the new line is not at way 3
    BENCH ERROR cycle 5290: set filled in way order, hits on ways 2 then 0: the line of way 2 is no longer held
    BENCH ERROR cycle 5290: set filled in way order, hits on ways 2 then 0: the line of way 3 is still held

    reset_clk, credit register fault:
    BENCH ERROR cycle 52291: snoop response sent without a credit
    BENCH ERROR cycle 52403: a snoop after the reset was answered with no response credit granted since the
      reset (1 sent, 0 waiting)

The first message of the second fault is the mesh stop's credit check, which
every run makes; the second is the case's own check.

The sign-off command's source checks on commit 9c8555c's bench (``make
ci-signoff``, three cores): lock, design, bench (16 of 16), coverage (lines
99.5%, branches 98.9%) and mutants (27 of 30 and 19 of 20 in control, the
default draw, with the same four survivors as before) pass. The bench check
notes that its runs took 41 s together against its aim of 40 s; the runs
were timed while three simulator builds shared the machine.

Not run: the gate-level runs, the mutant draws with seeds 2 and 3, and the
new cases on any RTL but release 2.5's and the two faulty copies.

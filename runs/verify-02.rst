verify-02: bench cases for release 2.3's three RTL defects
==========================================================

Three defects of release 2.3's RTL (commit 83c4d1d) were each given a bench
case written from the interface and the specification, run first on that RTL
and then on the mended one. The cases reach only the ports. The mended RTL in
these runs had the main pool of ``TABLE_DEPTH`` + 22 with bank queues still
of 8; release 2.4's bank queues of 6 ran under the same bench in runs
signoff-20 and seeds-04.

Untracked pair and a snoop
--------------------------

Two ownership requests of one untracked line (HOME_MAP mask 1, match 0, line
with A[30] set) were sent in cycles 0 and 1 on streams 1 and 2, the home held
both completions, a SnpInv of the line came in cycle 8, and the home then
granted both. The case runs at the end of ``races`` for the pairs RdOwn and
RdOwn, RdOwn and WrPosted, and WrPosted and WrPosted, each on a block fresh
from a ``clk`` reset, and wants RspConflict and exactly one Done for each
request within 200 cycles of its grant. ``random`` gained a second part in
which 50 to 90% of requests and snoops go to untracked lines of a small pool
whatever is in flight on them, and which fails unless some snoop meets two
ownership requests of its line at the home. The stack model also reports the
oldest request of a stream that has not completed 2,000 cycles after its home
completion.

On release 2.3 every ``races`` and ``random`` run stopped at the RTL's own
assertion on the snoop match. With assertions off (``+verilator+noassert``)
each pair got RspConflict in cycle 8 and then:

::

    BENCH ERROR cycle 59149: untracked RdOwn and RdOwn of line 00c0000ea2: the RdOwn of stream 1
      (tag 01238, sent at cycle 58935) has not completed 200 cycles after the home was let answer it at cycle 58949
    BENCH ERROR ...: ... 1 Done completions, not 2

and the random part hung 15 and 6 streams (seeds 1 and 2), all on untracked
lines, before "traffic did not drain: 60 requests". With the mend each pair
gets RspConflict and two Done, and ``random`` seeds 1 to 12 pass with 14 to
611 snoops that met two ownership requests of their line at the home. The
longest wait that the hang check read in passing runs was 160 cycles.

Besides the snoop's lock and index, the places that could assume one entry
per line were read for untracked lines: the inbound match and the writeback
match of a snoop are used only as an OR of the entries; pinned ways, recall
entries and the bank's watch of a snoop concern tracked lines only; and home
completions and stream order go by entry index and stream, not by line.

APB accesses after a reset
--------------------------

``reset_clk`` and ``reset_pclk`` now end with sweeps of their reset alone
after a write as the last APB access: 40 ``rst_n`` pulses (2.40, 3.6, 7.3 and
21.3 ns, each low across at least two ``clk`` edges) and 120 ``presetn``
pulses (0.3 to 16.2 ns), each at ten phases 0.1 to 4.6 ns after a ``pclk``
edge (tb/README.rst, Reset sweeps). On release 2.3, in both simulators, the
``rst_n`` sweep failed at 8 of its 40 points, all at 2.40 and 3.6 ns:

::

    BENCH ERROR cycle 7450: rst_n of 2.40 ns at 0.1 ns after a pclk edge, after a SCRATCH write
      (access 42 since rst_n rose): register 01c reads a1000000, expected 00000000 under mask ffffffff
    BENCH ERROR cycle 8352: ... after a HOME_MAP write (access 39 since rst_n rose):
      register 004 reads 01550155, expected 00000000 under mask ffffffff

CTRL written 0 held ``ios_req_ready`` low after the reset sequence, SOURCE_ID
and CNT_REQUEST were kept the same way, and a SCRATCH write in progress was
found in SCRATCH after the reset. The ``presetn`` sweep failed at 12 of 120
points, pulses of 0.3 to 2.8 ns after an odd count of accesses:

::

    BENCH ERROR cycle 7178: CNT_REQUEST after presetn of 0.3 ns at 0.6 ns after a pclk edge, after a write
      (access 7 since presetn rose): register 020 reads 5a001300, expected 5a001304 under mask ffffffff

With the four-phase handshake both sweeps pass at every point in both
simulators, and no existing check of access timing or of accesses around
resets failed. The ``apb_rdata`` model of the bench had taken a ``presetn``
reset only at a ``pclk`` edge that saw it low; it now takes a short pulse
between edges too, which the interface requires.

Full rate with every request a miss
-----------------------------------

``+test=all_miss +home_rt=31`` sends a request every cycle on 32 streams
(RdOwn one half, WrPosted and RdCur a quarter each) to random lines of all
banks and sets, so that none hits, with a snoop every other cycle, 10% of
them on owned lines, recalls answered 1 to 4 cycles after their transfer and
credits returned 2 cycles after use; ``+mix=rdcur`` sends RdCur only.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Seeds 1 to 5
     - Release 2.3
     - Pool of ``TABLE_DEPTH`` + 22, bank queues of 8
   * - ``all_miss``
     - 0.9960 to 0.9967 requests a cycle, 134 to 158 held cycles,
       ``GQ_PEAK`` 34
     - 1.0000, no held cycle, ``GQ_PEAK`` 18 to 26
   * - ``all_miss +mix=rdcur``
     - 0.9981 to 0.9987, 53 to 76 held cycles, ``GQ_PEAK`` 16
     - 1.0000, no held cycle, ``GQ_PEAK`` 1 to 3

After 6,000 cycles of warm-up the directory holds only about 75% of its
4,096 ways, so the run checks the fill (80%) at the window's end, where 3,920
to 3,956 were owned. ``GQ_PEAK`` counts from reset and includes the warm-up.

Runs and time
-------------

Sign-off takes at most twelve runs, and ``design.json`` already had twelve,
so the sweeps sit in the two reset runs, the pairs in ``races`` and the
untracked traffic in ``random``; ``all_miss`` runs over 40 seeds in both
mixes with ``make all-miss-seeds`` (run seeds-04), which ``make signoff``
includes. In Verilator the twelve runs took 39.8 s together with the sweeps
alone, against sign-off's aim of 40 s; the reset runs grew from 0.8 and 0.9 s
to 3.8 and 3.1 s, partly because the four-phase handshake makes each APB
access longer.

Not checked here: the gate-level runs (sign-off's gatesim ran them in run
signoff-20), traffic while a sweep's pulse is low (the earlier parts of both
reset runs reset in mid-traffic), and whether the bridge counts accesses that
ended with ``apb_slverr`` in the reset sequence, which the ports do not show.
The rule that a write in progress at a ``rst_n`` fall ends with ``apb_slverr``
is held only where the access ends at the second ``pclk`` edge after the
fall or later, and six such writes were judged.

area-03: main pool and bank queues for the full rate with every request a miss
===============================================================================

With every request a miss at a round trip of 31, release 2.3 held the I/O
stack at its limit of 60 outstanding general requests in 134 to 158 of
40,000 cycles (``all_miss`` seeds 1 to 5, 0.9960 to 0.9967 requests a cycle,
``GQ_PEAK`` 34 against the room of 27; run verify-02). Its pool of
``TABLE_DEPTH`` + 14 leaves one entry beyond the life of an entry at that
round trip, and in such a load every transfer goes to the home, so any cycle
that an entry loses holds the general head. These trials sized the pool for
that load and then found the area to keep the layout within 54% of its
frozen outline.

Every trial carries the two other mends of release 2.4 (the snoop lock of
entries with a way, and the four-phase APB handshake). The rates come from
``+test=all_miss +home_rt=31`` in Verilator, in the working form that the
bench had at the time (a window of 40,000 cycles after 6,000 of warm-up); its
final form ran in run seeds-04. Areas are the flat synthesis's report
without the 7,490.6 um2 of macros, and the final layout's cells and taps
from the own utilization check. Timing is the flow's own report of the final
database (setup at SS, hold at FF).

Rate against pool size
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Pool, bank queues
     - Requests a cycle (seeds)
     - Held cycles
     - ``GQ_PEAK``
   * - ``TABLE_DEPTH`` + 16, 8
     - 0.9989 to 0.9992 (1 to 3)
     - 33 to 43
     - 32 to 33
   * - + 18, 8
     - 0.9999 to 1.0000 (1 to 3)
     - 2 to 5
     - 30
   * - + 20, 8
     - 1.0000 (1 to 4)
     - 0
     - 24 to 27
   * - + 22, 8
     - 1.0000 (1 to 3)
     - 0
     - 18 to 22
   * - + 22, 6
     - 1.0000 (1 to 3)
     - 0
     - 21 to 23

With 20 entries beyond the round trip the deepest general queue reached the
room of 27, so the pool takes 22. With bank queues of 6, ``workload``,
``no_writeback`` and ``quarter`` passed at seed 1 (``GQ_PEAK`` 13 and 11),
and ``make workload-seeds`` gave 40 of 40 seeds at 1.0 with the deepest
general queue at 3 to 17.

Over 40 seeds, with the bench's final form (``make all-miss-seeds``), the pool
of + 22 lost one or two cycles of 40,000 in 3 seeds with bank queues of 8
(``GQ_PEAK`` 17 to 26) and in 10 seeds with 6 (19 to 27; run seeds-04). No
pool size removes the loss: in this load the completion port runs at its
capacity, so every cycle it idles is lost for good (run seeds-04).

Area
----

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 10 10 10

   * - Trial
     - Synthesized cells
     - Synthesized area (um2)
     - Final cells and taps (um2)
     - Utilization (%)
     - Setup (ps)
     - Hold (ps)
   * - release 2.3's RTL
     - 70,943
     - 8,509.6
     - 11,030.6
     - 52.91
     - 46.3
     - 11.8
   * - pool + 14, bank queues 8
     - 69,454
     - 8,417.4
     - 
     - 
     - 
     - 
   * - pool + 18, 8
     - 72,639
     - 8,738.8
     - 11,343.7
     - 53.80
     - 45.9
     - 6.7
   * - pool + 20, 8
     - 73,891
     - 8,887.4
     - 
     - 
     - 
     - 
   * - pool + 22, 8
     - 76,272
     - 9,102.7
     - 11,790.4
     - 55.08
     - 46.8
     - 9.4
   * - pool + 22, bank queues 4
     - 70,708
     - 8,450.8
     - 
     - 
     - 
     - 
   * - pool + 22, 6
     - 73,360
     - 8,779.9
     - 11,411.2
     - 53.99
     - 34.5
     - 7.5
   * - pool + 22, 6, x1p5 sizes freed
     - 72,868
     - 8,754.2
     - 11,322.9
     - 53.74
     - 42.5
     - 7.2

Each main entry costs about 80 um2 in synthesis and 95 um2 in the final
layout, most of it in its 97 flip-flops, their scan twins and its two 40-bit
address compares. Eight more entries took the layout 1.1 points over the
ceiling. Each bank queue entry holds a whole operation with its recall
watch, and costs about 41 um2 in synthesis. Bank queues of 6 (the read and
write pointers now wrap at 6) gave back 323 um2 in synthesis and brought the
layout to 53.99%. Freeing the x1p5 sizes in synthesis and repair (35 cells
take them) changed the mapping enough to give another 88 um2, at 53.74%, and
this is release 2.4's layout. The synthesis runs of one RTL differ by up to
about 100 um2 with small changes of their input, so the last step is a margin
of 0.26 points, not a bound.

Bank queues of 4 were not tried for the rate; the first count of release 1.0
had shown dispatch waiting for full queues of 4 (specification, Table depth).

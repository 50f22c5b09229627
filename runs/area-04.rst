area-04: bank queue depth and slot size in the frozen outline
============================================================

Run seeds-05 showed that bank queues of 6 lose the full rate for good in a
load without writebacks, and that 7 or 8 do not in the runs made. Release
2.4 had taken the queues from 8 to 6 to stay within 54% of the frozen
outline (run area-03), so these trials made each slot and its watchers
smaller and then chose the depth. Each trial changed the RTL of release 2.4
(pool of ``TABLE_DEPTH`` + 22) by the steps below, one on top of the other;
synthesis ran with release 2.4's settings, and the layouts with the flow of
release 2.4 at 8 threads (trial B at 6). Areas are the synthesis report
without the 7,490.6 um2 of macros, and the final layout's cells and taps from
the own utilization check. Timing is the flow's own report of the final
database (setup at SS, hold at FF).

Steps:

- A: bank queues of 8; each watcher of the bank queue and of C4, and
  dispatch's check of the C5 recalls, compares one line (a recall in C5 is
  for an allocation's victim or a snoop's line, never both) instead of two;
  bank queue slots keep no bank bits.
- B: slots keep a 3-bit opcode; recall entries keep no bank bits; the C5
  register keeps neither the bank bits of its line nor the set of its
  victim, which is the line's set.
- C: a slot's recall index is kept with its flags only.
- D: a slot keeps an entry index of the main pool's width (6 bits at depth
  32).
- E: as D with bank queues of 7 (release 2.5, commit 438688e).

.. list-table::
   :header-rows: 1

   * - Trial
     - Synthesized cells (registers)
     - Synthesized area (um2)
     - Final cells and taps (um2)
     - Utilization (%)
     - Setup (ps)
     - Hold (ps)
   * - release 2.4
     - 72,858
     - 8,754.2
     - 11,322.9
     - 53.74
     - 42.5
     - 7.2
   * - A
     - 73,131 (14,424)
     - 8,877.5
     - 11,553.5
     - 54.40
     - 40.5
     - 7.4
   * - B
     - 71,796 (14,312)
     - 8,764.1
     - 11,411.3
     - 54.00
     - 33.4
     - 7.1
   * - C
     - 71,922 (14,246)
     - 8,750.7
     -
     -
     -
     -
   * - D
     - 72,271 (14,216)
     - 8,769.0
     -
     -
     -
     -
   * - E
     - 70,766 (13,978)
     - 8,616.3
     - 11,157.7
     - 53.27
     - 29.4
     - 8.0

Bank queues of 8 came to 54.00% with every step through B, at the ceiling
with no margin for the synthesis runs' spread of about 100 um2 (run area-03),
and steps C and D moved the synthesized area by less than that spread. Bank
queues of 7 give back about 150 um2 in synthesis and 250 um2 in the layout,
and seeds-05 measured them as holding the load without writebacks, so
release 2.5 takes E. Its layout is 0.73 points below the ceiling, with flow
setup slack 13 ps less than release 2.4's.

Trial E failed sign-off's crossing search (run signoff-22). Release 2.5 is
E with the reset synchronizers' select kept as a kit cell (commit 556b84e),
whose synthesis maps differently: 68,354 cells (13,974 registers), 8,461.9
um2 without macros, and a final layout at 52.87% (11,018.6 um2 of cells and
taps) with flow setup +45.3 ps at SS and hold +8.5 ps at FF.

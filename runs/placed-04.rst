placed-04: table depth 32 on its own outline
============================================

The RTL with a table depth of 32 (the files as synthesized hash to
``6e2e6fe1`` by ``cat rtl/*.sv | sha256sum``) was synthesized and laid out on
the core sized from run placed-03, 257.04 by 128.52 um inside a die of 259.20
by 130.68 um.

=================== =============== ===============
Figure              placed-03       placed-04
=================== =============== ===============
synthesized cells   56,685          57,031
registers           12,185          12,202
core (um)           267.84 x 133.92 257.04 x 128.52
worst setup slack   +65.7 ps        +56.3 ps
TNS                 0               0
utilization         47.9%           52.2%
trial route         2 tracks over   15 tracks over
tightest gcell      113%            116%
=================== =============== ===============

The target of the placed stage (slow corner, functional mode, scan flops,
clock gates, 5% derates and 35 ps of uncertainty in, WNS no worse than -59 ps)
is met with 56.3 ps to spare. Synthesis had promised only 5 ps by its own
estimate. Of the 68,314 placed instances, 3,879 are LVT and the rest RVT
(taps included), since repair moved cells to RVT wherever slack allowed. The
scan swap made 12,194 scan flops; the eight reset synchronizer flops stay
plain and off the chains::

    scan: chain 0 on clk, 1513 flops, ends at ...
    PASS chain_balance: clk chains of 1513 1513 1513 1514 1513 1513 1513 1514 flops
    PASS utilization: 52.2% (cells 9762 um2, macros 7491 um2, core 33035 um2), target 54% within 3 points
    check_floorplan: all passed

The placed netlist was proved equal to the RTL it was synthesized from, in
functional mode with ``scan_en`` held at 0 and the scan outputs left out. Every
output and every register's next state agree, with registers matched by their
function rather than by name, and the proof was checked by an independent proof
checker. Glitches on clocks and resets were not part of the question.

The sign-off command's early run on this layout, with the draft configuration::

    PASS  constrained  19 of 19 items passed, 269 s
    PASS  exceptions   3 of 3 items passed, 269 s
    PASS  sdc          21 of 21 items passed, 270 s
    SIGNOFF PARTIAL iodc (not signed off): 5 passed

What limits timing
------------------

The worst paths now end in bank 0's C5 event register. They start at that
register itself, or at a table entry's request register, and run through the
C4 compare against the C5 operation (pinned ways, recall watch) into the next
C5 event: 20 cells and 1,040 ps at the slow corner. The next groups are the
writeback queue's count into the table's retry state (70.9 ps in placed-03) and
the APB counters' carry (65.7 ps in placed-03). The tightest spot of the trial
route lies at (53.6, 0.0), on the south edge between S1's pin side and the
edge of its bank region.

Not checked
-----------

Nothing was routed, so there is no DRC count. Hold was read at the slow corner
with ideal clocks only (+8.6 ps). Clock tree, hold repair, routing and the
sign-off's full run lie beyond this stage.

.. image:: placed-04.png
   :alt: placed design, table depth 32, on its own outline

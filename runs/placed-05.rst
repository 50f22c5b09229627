placed-05: inner tag SRAMs 45 um from the edges
===============================================

Runs placed-01 to placed-04 had read "T1 about 45 um in" as a bank region 45
um wide between T0 and T1. The specification's floorplan table also places T2
"about 45 um from the east edge", so T1 now begins 45 um from the west core
edge and T2 ends 45 um from the east one, which leaves bank regions of 28.28 um
between the tag SRAMs. The state SRAMs stand 2 um inside their region, with
pins facing each other across 7.6 um, and the centre grows from 100.2 to 133.6
um. The RTL (files hashing to ``b2e32b4a``) had changed again as well.

=================== =============== ===============
Figure              placed-04       placed-05
=================== =============== ===============
synthesized cells   57,031          57,052
T1 left edge (um)   62.80           46.08
worst setup slack   +56.3 ps        +66.6 ps
TNS                 0               0
utilization         52.2%           52.1%
trial route         15 tracks over  2 tracks over
wire length         790,080 um      712,116 um
=================== =============== ===============

Every floorplan and scan target held::

    PASS macro_place: g_bank\[1\].u_bank.u_tag.u_ram at (46.08, 45.60): flush north, 45.0 um from the west edge
    PASS macro_place: g_bank\[2\].u_bank.u_tag.u_ram at (196.40, 45.60): flush north, 45.0 um from the east edge
    PASS utilization: 52.1% (cells 9716 um2, macros 7491 um2, core 33035 um2), target 54% within 3 points
    check_floorplan: all passed

The equivalence check of this netlist first ended without an answer after the
full half hour::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; ...

The reference holds an x, because the writeback ring in ``iodc_req_queue`` has
seven entries under a three-bit read pointer (``this read of wb_ring can pass
the end of [0:6]``), and the job demanded that the netlist agree for every value
of that x. The job now lets such an x take any value that serves where the
reference's findings name one, as the reference's documentation asks, and the
proof took four minutes. It showed the placed netlist equal to the RTL in
functional mode with ``scan_en`` held at 0, every output and register agreeing
wherever the RTL gives a defined value.

The sign-off command's early run, with the draft configuration::

    PASS  exceptions   3 of 3 items passed, 328 s
    PASS  constrained  19 of 19 items passed, 329 s
    PASS  sdc          21 of 21 items passed, 329 s
    SIGNOFF PARTIAL iodc (not signed off): 5 passed

What limits timing
------------------

The worst paths are the home-request picker's index (from a table entry's
valid bit, 66.6 ps), bank 0's C5 event register fed back through its own C4
compare (67.4 ps), and the 32-bit APB event counters' carry (68.4 ps). The
tightest gcell of the trial route lies at (114.0, 11.4), beside the west queue
register file's pins.

Not checked
-----------

No routing and no DRC count. Hold was read at the slow corner with ideal
clocks only (+9.7 ps).

.. image:: placed-05.png
   :alt: placed design with the inner tag SRAMs 45 um from the edges

signoff-01: first whole sign-off run
====================================

The whole sign-off command ran on the layout of the RTL at commit ef9cb3f (``TABLE_DEPTH`` 32, main
pool of ``TABLE_DEPTH`` + 14, bank queues of 8; 61,973 synthesized cells), built by ``make final`` in a
build folder of its own with the floorplan that puts both macro rows on the M4 pitch. It took 68
minutes on six cores beside other jobs. Twenty-three checks passed, five are not applicable, and six
failed::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  drc          3 of 5 items passed
            fail rule/M6.W.2: 259 of 'Max. vertical width of M6 : 640nm' at (152.58, 47.03) ...
            fail rule/V7.M7.EN.1: 50 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught
    FAIL  crossings    2 of 4 items passed
    ERROR power, ir    power.workload is plusargs, or one of the bench's runs
    ERROR record       runs/signoff.csv has no row for iodc
    SIGNOFF FAIL iodc (not signed off): 23 passed; failed: mutants, crossings, power, ir, drc, record

Causes and what followed
------------------------

- ``power`` and ``ir`` did not run, because the configuration named the workload ``test=workload``
  while the run is named with its round trip. The configuration now names ``test=workload,home_rt=31``.
- ``crossings`` found no entries for the APB handshake, the reset synchronizers and the held request
  and response words. Entries with their schemes and reasons were added. A later run (``rel1``, on the
  layout of commit adea97d) passed the synchronizer and qualified entries and failed only the reset
  scheme: the raw resets reach the clock-gate enables through the asynchronous set of the reset
  synchronizers (``rst_n reaches ... u_icg.ENA, which is no flip-flop``). The reset synchronizer now
  ends in a plain register, so that no clock-gate enable lies behind the asynchronous set.
- ``drc`` found M6 shapes taller than 640 nm and V7 cuts short of their M7 enclosure along the rows
  of M5 to M8 via stacks in the power grid, which the grid's connect of M5 to M8 draws at every
  crossing of an M5 strap with an 1.6 um M8 strap. This is open; the grid needs the stacks split at
  the M6 straps or the M8 straps narrowed within the drop budget.
- ``mutants`` caught 25 of 30. Two survivors look equivalent (the last main entry is claimed only by
  writebacks, and a writeback entry never becomes held-new), two change nothing visible at the ports
  (an illegal state code and a tag rewrite with equal data), and one (the reset value of
  ``apb_rdata``) shows only when ``presetn`` asserts with no ``clk`` edge before the next ``pclk``
  edge.
- ``record`` needs a whole run recorded with ``--record``, which waits for a run with no failures
  beyond the listed ones.

Figures of the run: setup slack 56.1 ps, hold slack 8.8 ps, clock latency 279 ps and skew 32 ps on its
own register set, utilization 57.4%, 61,963 synthesized cells, 73,303 placed cells, 0 router
violations, 648,448 um of signal wire.

Kermesite-IODC releases
=======================

Kermesite-IODC has had nine releases, from 1.0 to 2.6. Releases 1.0 to 2.3
were signed off with SIGNOFF PASS; releases 2.4 to 2.6 pass the sign-off
command's checks, release 2.4 with two own targets open and releases 2.5 and
2.6 with one. Each is built from its own commit, which the
README's table of releases gives, and the figures of a release come from its
release run unless another run is named. Power, static drop and every path that
touches an SRAM rest on typical-only SRAM views in every release, so those
figures are estimates. The releases are listed newest first.

Release 2.6
-----------

Release 2.6 holds the full rate with snapshot reads alone, every one a miss,
and is a new layout in the frozen outline.

- Parked requests. A tracked general request whose bank queue is full is
  claimed and parked in its entry, and injected later through the writeback
  lane, so no bank queue holds the general queue back. Bank queues hold 4
  operations and the pool ``TABLE_DEPTH`` + 25 entries (rows R2.6-1 and
  R2.6-5). Snapshot reads alone hold 1.0 in every seed of 40,000 and
  400,000 cycles and at a depth of 64 (run seeds-07).
- Logic that no input reaches. The two highest main entries, which a general
  request never claims, have no general-request logic (row R2.6-3).
- Verification. Bench cases for parked requests, for a test-mode write that
  ``presetn`` meets and for illegal state codes (runs verify-04 and
  verify-05).
- Area and timing. The layout fills 53.77% of the core, with flow setup
  +69.3 ps at SS and hold +8.8 ps at FF (run area-06).
- Open. The mixed all-miss load still loses cycles in long runs (row
  R2.6-2); a completion queue that holds it does not fit the outline (run
  area-06).

Release 2.5
-----------

Release 2.5 makes the loss of the full rate in a load without writebacks
rarer and is a new layout in the frozen outline, built by ``make signoff``
from its own commit.

- Bank queues. With RdCur alone, every one a miss, and a snoop every other
  cycle, release 2.4's bank queues of 6 filled in bursts behind snoops, and
  each hold of the general head for a full queue stayed in the general queue
  for good: the I/O stack waited at its limit in 12 to 32 cycles of every
  400,000-cycle run. The bank queues hold 7 operations, and the holds come 0
  to 16 times in 400,000 cycles; 8 seeds lost no cycle (run seeds-05), but
  seeds 9 to 24 lost cycles in 5 (row R2.5-1, run seeds-06).
- Area. Each watcher of a bank queue and of C4, and dispatch's check of the
  recalls made in C5, compare one line instead of two; bank queue slots,
  recall entries and the C5 register keep no bits that the bank's number or
  the line's set fixes, and a slot keeps a 3-bit opcode and a 6-bit entry
  index. The layout fills 52.99% of the core (runs area-04 and
  signoff-26).
- Reset selects. Sign-off's crossing search found ``rst_n`` reaching the
  ``clk`` domain in functional mode through a redundant term that synthesis
  had given the reset synchronizer's test-mode select (run signoff-22). The
  select is an instantiated kit cell that synthesis keeps (row R2.5-3).
- Port buffers. The tree stage's repair had taken the buffer off
  ``presetn`` (run signoff-23). Placement now holds the nets between the
  ports and their buffers (runs signoff-24 and signoff-26).
- Verification. ``all_miss`` takes its window from ``+window``, and ``make
  all-miss-seeds`` runs both mixes over 8 seeds of 400,000 cycles beside the
  40 of 40,000. The long RdCur set of 8 seeds fails in every seed on
  release 2.4 and passed on 2.5; the set is now 24 seeds, which fails on
  2.5.
- Open. The mixed all-miss load, whose completion port carries a beat in
  every cycle, still loses cycles in long runs (row R2.5-2).
- Timing models. On this layout the shift model of ``scan_en`` agrees with
  flat timing within 0.9 ps, and every port group of both modes within 3.9
  ps, which closes release 2.4's open item (row R2.3-10).

Release 2.4
-----------

Release 2.4 mends three defects of release 2.3's RTL, found in simulation,
and is a new layout in the frozen outline, built by ``make signoff`` from its
own commit. Release 2.3's metal-only change is not needed on it; its scripts
stay in the tree and run at release 2.3's commit.

- Untracked lines. Two ownership requests of one untracked line could wait
  at the home together, and a snoop of the line locked both entries but
  unlocked one, so the other never completed. Only an entry that holds a way
  now takes a snoop's lock (review row R2.4-1).
- APB handshake. The last APB write before a reset of either domain could be
  performed again after it, because the ``clk`` half of the toggle
  handshake left reset before the ``pclk`` half had cleared its toggle. The
  handshake is four-phase, and each half takes a new level only after seeing
  the other's low after a reset (row R2.4-2).
- Full rate with every request a miss. The pool of ``TABLE_DEPTH`` + 14 left
  one entry beyond an entry's life at a round trip of 31, and the I/O stack
  waited at its limit in about 140 of 40,000 cycles. The pool has
  ``TABLE_DEPTH`` + 22 entries, and the bank queues hold 6 operations in
  place of 8, and synthesis uses the x1p5 sizes, so that the layout fills
  53.74% of the core (run area-03). In that load the completion port runs at
  its capacity, and 10 of 40 seeds still lose one or two cycles (run
  seeds-04); the item is open (rows R2.4-3 and R2.4-4).
- Verification. The bench gained the untracked pairs and untracked random
  traffic, sweeps of each reset alone over width and ``pclk`` phase, a hang
  check, and the all-miss load; each new case failed on release 2.3 and
  passes on 2.4 (run verify-02).
- Documents. The interface, specification and integration notes give the
  minimum width of ``rst_n``, the cycle in which a deferred snoop response is
  ready, the rule for recall answers, the rate above depth 32, SCRATCH's
  reset, CNT_DIR_HIT's count, the ``apb_slverr`` window after the reset
  sequence, the BIST start's ``STATUS.ready`` and the recall answers that
  ``traffic_enable`` holds (row R2.4-5).
- Timing models. The shift model of ``scan_en`` is 9.1 ps optimistic at SS
  on this layout, over the 5 ps limit, and stands open.

Release 2.3
-----------

Release 2.3 is a metal-only change on release 2.2's routed database, which
make builds from release 2.2's unchanged sources. The RTL (freeze at commit
83c4d1d), the cells and their places, the spare cells, the fill, the pins,
the pin order and the outline are release 2.2's, and only wires and vias
change. ``make signoff-metal`` builds release 2.2's layout, the change and
its views, and signs it off with its own configuration
(``signoff/iodc_metal.toml``), whose ``[frozen]`` table keeps the base
layers, placement, logic, ports, pins, pin order and outline.

- Clock skew. Tag SRAM T3 and state SRAM S3 took their clock 19.4 and 12.5
  ps ahead of the macro target, and skew on ``clk`` was 73.5 ps of the 80
  ps limit. Their clock buffers now take their input from other nets of the
  ungated tree, chosen among routed trials by their arrival and by hold at FF
  (run metal-01). Skew is 57.3 ps and insertion 329.1 ps at SS, macro pins
  included, against the change's target of 60 and 350 ps. Two connections
  change and 82 nets have new wires. No spare cell is used: a spare BUFx2
  added 45 to 61 ps to a feed, more than either macro lacked.
- Verification. The bench gained a full-load run without writebacks over 40
  seeds, the request slot cases, a count of the meetings at the home picker
  over the workload seeds, and directed cases that kill six survivors of two
  further mutant draws (run verify-01). No defect of the design was found.
  The draw with seed 3 catches 25 of 30 mutants, one short of the 85% bar,
  and its survivors are argued equivalent or of free order in the bench
  notes.
- Timing models. The shift model of ``scan_en`` now carries the bound
  between ``pclk`` and ``clk``, so it agrees with flat timing within 0.5 ps
  (6.3 ps optimistic before the fix, on this layout).
- DRC. 30 draws of the deck, the default and seeds 1 to 29, took 285 of the
  378 windows, 89 of the 94 windows that the change touched among them, and
  found no marker in a judged rule (run drc-draws-04).
- Documents. The README became short, and this history took the releases
  from it.

Release 2.3 is signed off under the release bars. The working run wrote the
record (run signoff-18), and the release run, ``make signoff-metal`` with
``--release`` in a fresh clone of commit 322368e beside the locked files,
compared it and gave SIGNOFF PASS with 30 checks passed, the record and the
frozen table among them, and nothing open (run signoff-19). Every own check
passed and failed on its planted fault. The commits after 322368e change
documents and run records, and the spare check's planted layout, which now
makes its own folder so that the check also runs alone.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 2.2
     - Release 2.3
   * - Skew and insertion on ``clk`` at SS, macro pins included
     - 73.5 ps, 328.6 ps
     - 57.3 ps, 329.1 ps
   * - Setup at SS, hold at FF (``shift``)
     - 64.0 ps, 6.1 ps
     - 64.0 ps, 6.1 ps
   * - Utilization
     - 52.91%
     - 52.91%
   * - Standard-cell power, full / quarter / idle (estimates)
     - 14.00 / 5.17 / 1.29 mW
     - 14.00 / 5.17 / 1.29 mW
   * - Models against flat timing, worst group
     - 2.5 ps
     - 2.3 ps

Open after release 2.3: five windows that the change touched were not drawn
in 30 draws, mutant draw seed 3 is one mutant short of the bar, and the tree
stage of a new layout would need to judge macro feeds by the hold of the
gated branches below them (rows R2.3-3, R2.3-9 and R2.3-11).

Release 2.2
-----------

Release 2.2 adds to the layout of release 2.1 what a block at tapeout carries
for the chip's integration and test teams. The RTL (freeze at commit 83c4d1d),
the bench, the ports, the pin order, the outline and the macro placement are
those of release 2.1. The additions are:

- Spare cells. There are 50 groups, one in each tile of a 10 by 5 grid over
  the core. Each group holds 13 gates (two INVx2, one BUFx2, two NAND2xp5, two
  NOR2xp33, one AOI21xp33, one OAI21xp33, one AOI22xp33, two OAI22xp33 and one
  XNOR2xp5), two SDFHx1 scan flip-flops, a TIEHI and a TIELO cell, which makes
  17 cells. The groups are placed after global placement by
  ``flow/spares.tcl``, with every input tied and every output open, and they
  are kept from optimization. They come to 850 cells and 88.9 um2, and every
  row place lies within 29.8 um of a group (the specification, section Spare
  cells, and own check ``check-spares``). The spare flip-flops' clocks are
  tied too. On the ungated tree, the spare flip-flops and the leaf buffers
  that reached them took 0.33 mW at idle in run signoff-16, which passed but
  was not released.
- The scan chain file ``iodc_scan.def``, written by ``make handoff`` from the
  final database. It gives the nine chains as a DEF SCANCHAINS section, with
  each chain's ports, its flip-flops in shift order, its clock, edge and
  polarities. The own scan shift check reads the chains from it and checks
  every flip-flop's state after 18 coded loads, so a file with two flip-flops
  swapped fails (the planted fault).
- Timing models in mode ``shift`` at SS, TT and FF
  (``iodc_shift_<corner>.lib``), compared with flat timing like the functional
  ones. Every port group of both modes agrees within 2.5 ps (runs views-05 and
  signoff-17).
- DRC on further draws. The deck ran alone with seeds 1 to 4 beside the
  default draw. No draw had a marker in a judged rule, 190 of the 378 windows
  were drawn at least once, and the other 188 are listed in run drc-draws-03.
- Continuous integration builds the routed layout, proves its netlist equal to
  the RTL and runs the spare and scan chain checks, so the chains' second
  stitch is no longer left to ``make signoff``.

Release 2.2 is signed off. ``make signoff`` ran in a fresh clone of commit
cb89e5f, placed so that the lock group compares the locked limits and the
locked bench (run signoff-17). It built every stage from the RTL to GDS and the
hand-off views and gave SIGNOFF PASS under the locked limits, with 28 checks
passed and nothing pending. The ``record`` check was not applicable because the
run wrote ``runs/signoff.csv``. Every own check passed and failed on its
planted fault, among them the spare check, the chain file and the shift
models' comparison. The commits after cb89e5f change documents, run records and
the CI script's environment only, so each of them builds release 2.2. The
record of run signoff-17 gives the worst paths of both modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 2.2
     - Release 2.1
   * - Standard cells and taps (um2)
     - 11,413.0 at 54%
     - 11,030.8, of which spare cells 88.9
     - 10,930.8
   * - Utilization (sign-off, own check)
     - 54%
     - 52.91%
     - 52.62%
   * - Sign-off setup, hold
     - not negative
     - 64.0 ps at SS, 6.1 ps at FF
     - 62.1 ps, 9.5 ps
   * - Setup in mode ``shift``
     - not negative
     - 7,059 ps
     - 7,092 ps
   * - Clock insertion, skew on ``clk`` (own check)
     - 350 ps, 80 ps
     - 328.6 ps, 73.5 ps
     - 333.7 ps, 57.4 ps
   * - Full, quarter, idle standard-cell power
     -
     - 14.00, 5.17, 1.29 mW
     - 14.05, 5.23, 1.37 mW
   * - Idle, quarter-load share
     - 15%, 40% of full
     - 9.2%, 36.9% (estimate)
     - 9.8%, 37.2%
   * - Block power, static drop
     - 2.4% at full load
     - 66.8 mW, 1.58% on VSS and 1.23% on VDD (estimate)
     - 66.8 mW, 1.58% and 1.23%
   * - Hand-off models against flat timing
     - 5 ps
     - within 2.5 ps, ``func`` and ``shift``
     - within 2.5 ps, ``func`` only
   * - DRC windows drawn
     -
     - 190 of 378 over five draws
     - 76 of 378

The worst setup path is still the event counters' carry chain (64.0 ps). The
worst hold end is the first flip-flop of scan chain 8 behind ``scan_in[8]`` in
mode ``shift`` at FF (6.1 ps). The skew of 73.5 ps is the clock of tag macro
T3, fed 19 ps ahead of its target of 30 ps before the registers' mean. With the
spare flip-flops off the tree, the tree has 62 nets up to its clock gates
against 106, so the macros' feeds have fewer candidates near them (run
signoff-17). The first build, with the spare flip-flops on the tree, had
62.2 ps of skew but 0.33 mW more idle power (run signoff-16).

Closed in release 2.2:

- R2.2-1 (spare cells), R2.2-2 (the chain file) and R2.2-5 (spare flip-flops
  off the tree).
- Release 2.1's open item on continuous integration, which now proves the final
  netlist equal to the RTL.

Open in release 2.2:

- The open items of release 2.0 below, since the RTL and bench are unchanged.
  Release 2.2 adds the timing models in mode ``shift`` that release 2.0 lacked,
  and R2.2-4 takes over the item on the DRC draws.
- R2.2-3. The SS shift model cannot carry the bound that the shift constraints
  put on ``scan_en`` from ``pclk`` into ``clk``. It agrees within 2.5 ps on this
  layout, and the integration notes ask for 5 ps of margin.
- R2.2-4. 188 of the 378 DRC windows, among them 21 of the 50 spare groups,
  have never been drawn.
- The spare groups' content has not been tried on a real fix.

Release 2.1
-----------

Release 2.1 recovers standard-cell area in the frozen outline, with the RTL and
bench of release 2.0 unchanged. Release 2.0 filled 56.84% of the core against
the specification's 54% (review row R2.1-1), which the own check then passed
because it allowed 3 points either side. Run area-01 split release 2.0's
12,407.4 um2 of cells and taps by cause, and run area-02 judged each change on
a layout of its own. The changes are:

- Synthesis maps with the library's small-drive cells (``xp``), which the flow
  had barred with the platform's list, and at high effort. The synthesized
  logic is 8,661.9 um2 against 9,829.4, for more repair buffers (714 um2
  against 515), because the small cells drive less.
- The scan chains are stitched again leaf net by leaf net once the clock tree
  stands, so most links join two flip-flops of one leaf, and hold repair uses
  the delay cells. Hold buffers take 73.6 um2 against 374.7, of which 322.6
  were on scan links.
- The tree's leaf buffers are BUFx6f instead of BUFx12f, and the tree takes
  247 um2 against 398.
- The rows have no end cells. There are 2,629 taps against 5,246, and every
  cell lies within 24.9 um of a tap along both wells.
- The own utilization check fails above 54.0%, and the sign-off configuration
  holds ``utilisation_pct``, the same figure, with a goal at 54.0.

No RTL changed, so the RTL freeze of release 2.0 stands at commit 83c4d1d. The
ports, registers, latencies and order rules are those of release 2.0, while the
models, power and drop change (the integration notes, section Release 2.1).

Release 2.1 is signed off. ``make signoff`` ran in a fresh clone of commit
977e88f, placed so that the lock group compares the locked limits and the
locked bench (run signoff-15). It built every stage from the RTL to GDS and the
hand-off views and gave SIGNOFF PASS with 29 checks passed and nothing pending,
under the locked limits and the goals of no held cycle, a general queue within
27 and a utilization of at most 54.0%. Every own check passed and failed on its
planted fault, the hand-off models' comparison among them. The commits after
977e88f change documents and run records only, so each of them builds release
2.1. Figures come from run signoff-15 unless a run is named, and its record
gives the area by cause and the worst paths. The first whole run of the change
(run signoff-14) failed, because the first form of the chain re-stitch moved a
logic inverter behind a chain's last flip-flop, which sign-off's equivalence
check found (review row R2.1-2).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 2.1
     - Release 2.0
     - Release 1.0
   * - Standard cells and taps (um2)
     - 11,413.0 at 54%
     - 10,930.8
     - 12,407.4
     - 11,374.2
   * - Utilization (sign-off, own check)
     - 54%
     - 52.62%
     - 56.84%
     - 53.89%
   * - Synthesized standard cells
     - 96,000 ceiling
     - 70,933 (8,661.9 um2)
     - 70,179 (9,829.4 um2)
     - 62,378 (9,005.0 um2)
   * - Hold buffers
     -
     - 1,225 (73.6 um2)
     - 4,645 (374.7 um2)
     - 3,776 (297.7 um2)
   * - Clock tree buffers
     -
     - 1,385 (247.2 um2)
     - 1,444 (398.0 um2)
     - 1,278 (354.8 um2)
   * - Taps
     -
     - 2,629 (76.7 um2)
     - 5,246 (153.0 um2)
     - 5,246 (153.0 um2)
   * - Sign-off setup, hold
     - not negative
     - 62.1 ps at SS, 9.5 ps at FF
     - 39.0, 8.4
     - 54.4, 8.3
   * - Clock insertion, skew on ``clk`` (own check)
     - 350 ps, 80 ps
     - 333.7 ps, 57.4 ps
     - 315.8, 60.8
     - 315.0, 62.2
   * - Full-load standard-cell power
     -
     - 14.05 mW
     - 16.45 mW
     - 15.48 mW
   * - Idle, quarter-load power
     - 15%, 40% of full
     - 9.8%, 37.2% (estimate)
     - 7.9%, 35.5%
     - 8.5%, 36.6%
   * - Static IR drop
     - 2.4% at full load
     - 1.58% on VSS, 1.23% on VDD at 66.8 mW (estimate)
     - 1.61%, 1.23% at 69.2 mW
     - 1.59%
   * - Hand-off models against flat timing
     - 5 ps
     - within 2.5 ps
     - within 2.4 ps
     - 17 to 18 ps early at SS
   * - Mutants, coverage
     - 85% of 30, 70% of 20, 90%
     - 27 of 30, 20 of 20, 99.2%, 98.7%
     - the same
     - 27 of 30, 20 of 20
   * - Full-load run
     - 1.0 and 0.5 a cycle, no held cycle
     - 1.000 and 0.500, 0 held, queue 13
     - the same
     - 1.000 over 8,000 cycles

Release 1.0's area figures come from the same split of its final layout (run
area-02). Setup at SS improved. Synthesis now rates its netlist 14 ps inside
the clock by its own estimate, against 5 ps in release 2.0. The worst setup
paths are still the event counters' carry chains (62.1 ps), and the worst hold
ends are an APB input register and scan links (9.5 to 9.8 ps).

Closed in release 2.1: R2.1-1 (utilization at most 54.0%, held by the own check
and a sign-off goal) and R2.1-2 (the re-stitch's first form, found and fixed
before the release).

Open in release 2.1:

- The open items of release 2.0 below, unchanged, since the RTL and bench are
  those of release 2.0.
- Continuous integration proves only the placed netlist equal to the RTL, while
  the chains are stitched again after placement. A fault there shows only in
  ``make signoff`` (sign-off's ``equiv``, ``rtl`` and ``gatesim``) or in
  ``make equivalence-final``.
- Not tried: RTL changes to the address fan-outs, the duplicated compare and
  decode logic and the second claim port's field selection (run area-02),
  which the area no longer needs.

Release 2.0
-----------

Release 2.0 reopens the RTL to remove the limit of review row RV-3. Releases
1.0 and 1.1 held one inbound request a cycle only over the bench's
8,000-cycle window, because dispatch moved one operation a cycle, so every
dispatch wait stayed in the general queue for good. Over 80,000 cycles release
1.1 holds the I/O stack back 24 to 71 cycles (run seeds-03). The changes are:

- Dispatch takes a writeback or release beside a general request in the same
  cycle, so every writeback's port cycle drains the general queue again (the
  specification, sections Main pool and General queue at the full rate). A
  general request is never taken into the table before an older writeback
  (review row R2.0-1).
- Two table entries are kept for writebacks and releases again, so a second
  recall answer behind a table full of general requests claims at once (review
  row EC-10). It waits 17 to 21 cycles in the bench, against 98 in release
  1.1.
- The request slot of ECO 1 is ordinary RTL, and the snoop interface takes it
  from one register, off the path from the snoop buffer to the tag SRAMs that
  was the worst of release 1.1.
- Register GQ_PEAK gives the deepest general queue since reset.
- The hand-off models are one set, one for each corner, that agree with flat
  timing within 2.4 ps in every port group, with early output arcs for hold and
  derated input arcs (review row RV-4, run views-04).
- The releases are identified by commit in the README's table of releases
  (review row RV-5).

The RTL freeze of release 2.0 is commit 83c4d1d. Later RTL changes need a
reason from a report, a review or a failing test.

Release 2.0 is signed off. ``make signoff`` in a fresh clone (run signoff-13)
built every stage from the RTL to GDS and the hand-off views at commit 8e7562a.
At commit 175d4f6, whose further changes are the bench's cases for two
mutants, the sign-off record and documents, it gave SIGNOFF PASS with 28
checks passed and nothing pending, under the locked limits and the goals of no
held cycle and a general queue within 27. Every own check passed and failed on
its planted fault, the hand-off models' comparison among them. The clone had no
copy of the locked limits to compare. The whole sign-off run of the same layout
in the working build (run trial-r20-2) compared them and passed. The commits
after 175d4f6 change documents and run records only, so each of them builds
release 2.0. Figures come from run signoff-13 unless a run is named, and its
record gives the worst paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 2.0
     - Release 1.1
     - Release 1.0
   * - Full-load run
     -
     - 80,000 cycles
     - 8,000 cycles
     - 8,000 cycles
   * - Sustained inbound rate
     - 1.0 a cycle
     - 1.000, 40 of 40 seeds over 80,000 cycles (seeds-03)
     - 1.000 over 8,000, 0.9991 to 0.9997 over 80,000
     - 1.000, 24 of 40 seeds over 8,000
   * - Cycles the stack was held back
     - 0 (goal)
     - 0 in every seed
     - 24 to 71 over 80,000 cycles
     - up to 16 over 8,000
   * - Deepest general queue
     - 27 (goal)
     - 13 (sign-off run), 7 to 18 over 40 seeds
     - 7 to 26 over 8,000
     - 14 to 30
   * - Sustained snoop rate
     - 0.5 a cycle
     - 0.500
     - 0.500
     - 0.500
   * - Second recall answer behind a full table
     - stated in the interface
     - 17 to 21 cycles
     - 98 cycles
     - 17 to 20 cycles
   * - Sign-off setup, hold
     - not negative
     - 39.0 ps at SS, 8.4 ps at FF
     - 34.4, 7.2
     - 54.4, 8.3
   * - Clock insertion, skew on ``clk`` (own check)
     - 350 ps, 80 ps
     - 315.8 ps, 60.8 ps
     - 318.7, 65.8
     - 315.0, 62.2
   * - Standard cells (synthesis)
     - 96,000 ceiling
     - 70,179
     - 62,668
     - 62,378
   * - Utilization (own check)
     - 54%, within 3 points
     - 56.8%
     - 54.0%
     - 53.9%
   * - Idle, quarter-load power
     - 15%, 40% of full
     - 7.9%, 35.5% (1.31, 5.83 of 16.45 mW, estimate)
     - 8.6%, 36.6%
     - 8.5%, 36.6%
   * - Static IR drop
     - 2.4% at full load
     - 1.61% on VSS, 1.23% on VDD at 69.2 mW (estimate)
     - 1.59% at 67.3 mW
     - 1.59%
   * - Mutants, coverage
     - 85% of 30, 70% of 20, 90%
     - 27 of 30, 20 of 20, 99.2% lines, 98.7% branches
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - Hand-off models against flat timing
     - 5 ps (review row RV-4)
     - within 2.4 ps, every group and check (views-04)
     - 17 to 18 ps early at SS
     - 17 to 18 ps early at SS
   * - Die area (frozen outline)
     - 35,868 to 35,869 um2
     - 35,868.5 um2
     - same outline
     - 35,868.5 um2

The new logic (run units-02) is mostly the table's second claim port, with
4,387 cells more in ``iodc_txn_table`` when the units are kept apart. Then come
649 cells in dispatch, 372 in the top level's selection of each bank's
operation, 190 in the snoop interface (the slot) and 186 in the request queue
(the order count and GQ_PEAK). It is placed with the table in the centre of the
core, between the macro columns.

.. figure:: ../runs/iodc_release20_final.png

   Routed layout of release 2.0.

The setup slack at SS is 39.0 ps, on the carry chains of the event counters,
whose logic did not change. The worst path of release 1.1, from the snoop
buffer through the slot to the enables of the tag SRAMs, now has 88.0 ps. The
new writeback order and claim path has 70.1 ps, and the gate of the registered
slot 69.5 ps (run signoff-13, section Worst paths). Hold at FF is 8.4 ps, on
scan links.

Closed in release 2.0:

- RV-3, the full rate over any run length, shown over 80,000 cycles and 40
  seeds, with a derivation of the general queue in the specification for every
  round trip below ``TABLE_DEPTH``.
- EC-10, RV-4 (hand-off models) and RV-5 (release identification).
- The review of the change, rows R2.0-1 to R2.0-6: a general request passing
  an older writeback of its line, the unmapped-address test, the derivation's
  interval, the interface's wait rule, the message model's missing deadlock
  case and the deferred response's readiness.

Open in release 2.0:

- A mix with no writebacks at all (snapshot reads, hits and untracked lines
  only) has nothing to drain a dispatch hold, so the queue keeps what bank-queue
  holds add. The specification argues that such mixes hold the pool, but no run
  measures them (run seeds-03 uses the bench's full-load mix only).
- Mutants 1, 4 and 25 of the draw survive and are argued equivalent (the
  testbench notes, section Mutant survivors). The argument rests on invariants
  that a probe (``scripts/invariant_probe.sv``) found to hold in all twelve
  runs, which is a check of the runs, not a proof.
- The pipeline model leaves out the other banks and the shared pool, which the
  message model checks. The runs ``msg_2way`` and ``msg_banks`` check safety
  and stuck states only (the protocol models' notes, sections Message model
  and Pipeline model).
- The early output arcs are told apart by ``sdf_cond``, which OpenROAD's sta
  reads as intended. Another timing tool may read it as a condition. There is
  no timing model in mode ``shift`` yet.
- The bench cannot see when a request slot opens under load (row EC-6). Whether
  the twelve runs now meet two home requests at the picker at once (row EC-9)
  was not counted, and ``make workload-seeds`` judges that case.
- Sign-off's DRC draws 76 of the 378 windows a run, as in release 1.0, and the
  whole die has not been checked in one run.

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1, a functional ECO made on the routed
database of release 1.0. It carries two changes:

- The request slot (review row CH-5). No snoop traffic that the credits allow
  can now hold off a request read for more than 12 cycles. Release 1.0 let a
  snoop every cycle to one bank starve that bank's requests, for 2,007 cycles
  in the bench's snoop storm on the release RTL, against 8 on the ECO.
- One table entry kept for writebacks and releases instead of two, as the
  message model checks (review row EC-8). Release 1.0 held the full-load rate
  only at some seeds (24 of 40, run seeds-01), because dispatch has no cycle to
  spare at the full rate. ECO 1 holds it at all 40 (run seeds-02).

``make eco-signoff`` patches the sources of release 1.0, so release 1.1 builds
only from its own commit. Its ECO machinery (``eco/``, ``tools/eco.mk`` and
``signoff/iodc_eco1.toml``) is not in later commits. At that commit, ``make
eco-signoff`` rebuilds the database of release 1.0 from a fresh clone, applies
the RTL and bench patches of ``eco/`` to a copy of the frozen sources, makes
the ECO on the routed database and signs it off under its own configuration.
That configuration, ``signoff/iodc_eco1.toml``, holds the same locked limits,
a ``[frozen]`` table that starts from the release's final DEF and keeps its
outline, pins, pin order and placement, and the ECO's goals. Every own check
then runs on the ECO layout, each also on its planted fault.

ECO 1 is signed off. ``make eco-signoff`` in a fresh clone (run eco1-03) built
every stage from commit eb55e56. At commit eaa9354, which only removes the
pending row of the first form, it gave SIGNOFF PASS with 29 checks passed and
nothing pending, and every own check passed and failed on its planted fault.
Every figure below comes from that run, on the layout built from commit
eb55e56.

.. figure:: ../runs/iodc_eco1_final.png

   Routed layout of release 1.1 (ECO 1).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1 (ECO 1)
     - Release 1.0
   * - Request read behind snoops
     - bounded (12 cycles, interface)
     - 8 cycles worst in the storm, 12 by enumeration
     - unbounded (2,007 in the storm)
   * - Sustained inbound rate
     - 1.0 a cycle
     - 1.000, 40 of 40 seeds (seeds-02)
     - 1.000, 24 of 40 seeds
   * - Sustained snoop rate
     - 0.5 a cycle
     - 0.500
     - 0.500
   * - Sign-off setup, hold
     - not negative
     - 34.4 ps at SS, 7.2 ps at FF
     - 54.4 ps, 8.3 ps
   * - Clock insertion, skew on ``clk``
     - 350 ps, 80 ps
     - 318.7 ps, 65.8 ps
     - 315.0 ps, 62.2 ps
   * - Utilization
     - 54%
     - 54.0%
     - 53.9%
   * - Idle, quarter-load power
     - 15%, 40% of full
     - 8.6%, 36.6% (1.34, 5.70 of 15.58 mW, estimate)
     - 8.5%, 36.6%
   * - Static IR drop
     - 2.4% at full load
     - 1.59% at 67.3 mW (estimate)
     - 1.59%
   * - Mutants, coverage
     - 85% of 30, 70% of 20
     - 27 of 30, 20 of 20, 99.5% lines, 98.9% branches
     - 27 of 30, 20 of 20
   * - ECO size (the specification's bounds)
     - 300 added, 5 removed, none moved, 600 nets
     - 269 added, 2 removed, none moved, 471 nets rerouted
     -
   * - Outline, pins, placement of release 1.0
     - kept
     - kept (``[frozen]``, 6 of 6)
     -

The setup slack fell from 54.4 ps to 34.4 ps. The worst path is the snoop's
issue through the slot's OR to the enables of the tag SRAMs, on new cells
placed among locked ones. It was -15.7 ps after placement, and the ECO stage's
repair of the new cells brought it back.

Closed by ECO 1:

- Weakness CH-5. The request slot bounds a request read's wait behind snoops to
  12 cycles (enumerated by ``make model``, and the bench's storm reaches 8).
  The review of its first form (rows EC-1 to EC-4) found that it delayed snoops
  with no request waiting, and the slot now opens only for a held request.
- The full-load rate (rows EC-8 and RV-3). The first form of ECO 1 sustained
  0.9994 requests a cycle (run eco1-01). The cause was not the slot but the
  waits of dispatch for table entries, which stay in the general queue because
  dispatch has no cycle to spare. One kept entry instead of two cut them from
  11 to 36 a run to 7 to 25. The change was chosen on the cause and on seeds 2
  to 40, and seed 1, the sign-off's run, was first run after it.
- Hand-off timing models (review row RV-1). The outputs of the release models
  were 58 to 72 ps below flat timing as read, 17 to 18 ps early at SS in a
  chip's own timing. Models written with the edges of the inputs' driving cells
  (``make output-timing``, run views-02) agree within 1 ps at output setup, on
  release 1.0 and on the ECO. Output hold and the inputs stay up to 32 ps
  optimistic, so the integration notes give the earliest clock to output of
  each group at FF and the margins to keep.
- The cell count (review row RV-2). Release 1.0 has 62,378 synthesized standard
  cells and the resynthesized RTL of ECO 1 has 62,668. The synthesis log's own
  count adds the ten macros.
- A fault of the ECO bench (row EC-9). A home request delayed by a snoop may go
  behind a younger one that reached the home picker in the same cycle. The
  bench now allows it and the interface states it.

Open in release 1.1:

- The full-load rate rests on the length of the run (row RV-3). Dispatch still
  waits 7 to 25 cycles a run for entries, and the deepest general queue in 40
  seeds held 26 of the about 27 requests it has room for. A few more pool
  entries, or a dispatch that moves a writeback beside a general request, would
  remove the limit, which is a change of the table beyond an ECO (closed in
  release 2.0).
- With one entry kept, the second of two recall answers behind a table full of
  general requests waits for a general completion, 98 cycles at a home round
  trip of 150 against the bench's 100 (row EC-10, closed in release 2.0).
- The bench cannot see when a slot opens under load (review row EC-6), so 11 to
  19% of snoop decisions are judged within a range of up to 4 cycles. The
  slot's constants show in no run. None of the twelve runs meets two home
  requests at the picker at once, which only ``make workload-seeds`` judges
  (row EC-9).
- The home completion of release 1.0 could take 4 cycles instead of 3 when a
  snoop locks an older entry as it takes the completion pick. The interface now
  states the case (row EC-7).
- The open items of release 1.0 below, except CH-5 and the timing models.

Release 1.0
-----------

The design, flow and bench of release 1.0 are those of commit b0fc4e1, from
which the release run signoff-10 was built. ``make signoff`` from a fresh clone
into an empty build folder rebuilt every stage from the RTL to GDS and the
hand-off views. The sign-off command gave SIGNOFF PASS (29 checks passed, five
not applicable, nothing pending) with the frozen outline as a goal in the
locked limits, and every own check passed and failed on its planted fault.
Every figure of this section comes from that run, and the commits after
b0fc4e1 up to commit 1828ae7 change documents and run records only.

The layout is the same as that of run final-04, built from the RTL of commit
18fdfa3, the RTL freeze, and the flow of commit c2a992c. The frozen outline is
a die of 266.76 by 134.46 um (35,869 um2) with a core of 264.60 by 132.30 um at
53.9% utilization. The record of run signoff-10 gives the worst paths, and the
integration notes, section Hand-off views, describe the views. Not part of the
release run: the Murphi models (``make model``, run outside CI and sign-off), a
DRC of the whole die in one run, and a timing model in mode ``shift``.

.. figure:: ../runs/iodc_release10_final.png

   Routed layout of release 1.0.

Closed in release 1.0:

- The specification, interface, review table and integration notes, with the
  synthesized cell count of each unit (run units-01).
- Murphi message and pipeline models, passing, with probes that show each rule
  is needed (``make model``).
- The full RTL at ``TABLE_DEPTH`` 32 (62,378 synthesized standard cells and ten
  macros, against 48,000 planned), and a self-checking bench of twelve runs
  that passes in Verilator and the four-state simulator. Line and branch
  coverage are 99.3% and 98.6%, and the mutant bars pass (27 of 30, and 20 of
  20 in control logic).
- The order of immediate and deferred snoop responses, and the latencies that
  the pipeline fixes without contention (snoop answer, miss or writeback to its
  home request, hit to its completion, home completion to the completion),
  stated in the interface and checked by the bench (review rows CH-10 to
  CH-12).
- Constraints by mode, synthesis, floorplan, power grid, scan, placement, clock
  tree, routing, ECO, GDS and hand-off views, each a scripted stage (``make
  final``).
- Reset crossings, DRC and static drop at the bumps' feed points, each passing
  in sign-off.
- Own checks of clock insertion and skew, gating share, SLVT share,
  utilization, power ratios, SRAM enables, scan shift through nine chains, the
  four-state reset, BIST on the final netlist and the bumps' feed points. Each
  is shown failing on a bad case, and ``make signoff`` runs them all.
- Hand-off views built by ``make handoff``: GDS, netlist, LEF, Liberty and SPEF
  at SS, TT and FF, and SDC by mode.
- Continuous integration with the source checks beside the flow, 8.5 minutes
  on an idle machine and 10 to 17 on a shared one (runs ci-01 to ci-04).

Open in release 1.0:

- Weakness CH-5 of the review table. A snoop every cycle to one bank starves
  that bank's requests.
- The full-load rate holds at the bench's seed, but in only 24 of 40 seeds
  (review row RV-3, run seeds-01, found after the release).
- Mutants 2, 4 and 24 survive and are argued equivalent (the testbench notes,
  section Mutant survivors). The argument rests on invariants checked by
  assertions in the bench's runs, not on a proof.
- Sign-off's DRC draws 76 of the 378 windows a run. Eight draws have passed on
  this layout, and the whole die has not been checked in one run.
- The Liberty models agree with the block's flat timing within 16 ps at the
  inputs but are 58 to 72 ps optimistic at the outputs, and give no output hold
  figure. The chip should time the outputs and hold flat from the netlist and
  SPEF or keep 75 ps of margin (the integration notes of release 1.0). The
  layout tool's own models left the clock tree's latency out and were replaced
  by models written from the DEF and SPEF.
- There is no timing model in mode ``shift``, and scan shift is timed flat.

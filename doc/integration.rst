Kermesite-IODC integration notes
================================

Kermesite-IODC is placed six times in the CPU, once for each I/O stack,
between the stack's root ports to the south and its mesh stop to the north.
It is a flat ASAP7 block with ten SRAM macros, a rectangle twice as wide as
tall at 54% utilization. The die is 266.76 by 134.46 um (35,869 um2) with a
core of 264.60 by 132.30 um. The outline is frozen with the RTL (derived in
the Kermesite-IODC specification, section Floorplan), and the routed block
of release 2.6 fills 53.8% of the core, spare cells included (run area-06;
53.0% in release 2.5, 53.7% in release 2.4, 52.9% in releases 2.2 and 2.3, 52.6% in release 2.1, 56.8% in release 2.0 and
53.9% in release 1.0). The ports, messages, registers and the
neighbours' obligations are given in the Kermesite-IODC interface.

Release 2.6
-----------

Release 2.6 is a new layout in the same outline, with the same pins and pin
order, on RTL that parks a general request whose bank queue is full. What
the chip sees differently:

- A request behind a full bank queue no longer holds the requests behind
  it; its completion still leaves in stream order, later than its younger
  requests would otherwise allow. With snapshot reads alone, every one a
  miss, the block holds the full rate in every seed run (run seeds-07). The
  mixed all-miss load still loses a few cycles in long runs, which stays
  open.
- A general request never waits for a younger writeback at dispatch
  (Kermesite-IODC interface, Handshakes).
- Every view is rebuilt. Skew on ``clk`` at SS is 65.4 ps with 320.0 ps of
  insertion, macro pins included (own check on the layout of run area-06).

Release 2.5
-----------

Release 2.5 is a new layout in the same outline, with the same pins and pin
order, on RTL whose bank queues hold 7 operations. What the chip sees
differently:

- With snapshot reads alone, every one a miss, the block kept the full
  rate in the first 8 seeds of 400,000 cycles, but lost 3 to 8 cycles in 5
  of seeds 9 to 24 (run seeds-06). With every request
  a miss and a writeback answering each eviction it still loses a few
  cycles in long runs (see Kermesite-IODC specification, General queue at
  the full rate), which stays open.
- In test mode the reset ports still drive the domains directly; the select
  is now a kit cell, and the functional reset reaches the domain only
  through its synchronizer.
- Every view is new: GDS, netlist, LEF, SPEF, timing models, SDC and the scan
  chain file. Skew on ``clk`` at SS is 62.9 ps with 326.8 ps of insertion,
  macro pins included. The port registers' mean clock arrival is 301.4 ps
  on ``clk`` and 139.1 ps on ``pclk``. The worst output slack of the SS model
  is 387.9 ps south, 276.2 ps north (snoops) and 221.2 ps north (home).
- The timing models of both modes agree with flat timing within 3.9 ps in
  every port group at SS, TT and FF, ``scan_en`` in shift within 0.9 ps, so
  the 10 ps that release 2.4 asked for on ``scan_en`` in shift is no longer
  needed.
- The chains hold 1,734 flip-flops (chains 0, 2, 4 and 6) or 1,735 (chains
  1, 3, 5 and 7) and 90 on ``pclk``; see Scan and test.
- Standard-cell power at TT is 13.43 mW at full load, 5.05 mW at quarter
  load and 1.30 mW at idle, the block's full-load power 66.65 mW and the
  static drop 1.58% on VSS. All are estimates.

Release 2.4
-----------

Release 2.4 mends three defects of the RTL and is a new layout in the same
outline, with the same pins and pin order. What the chip sees differently:

- A snoop of an untracked line with two ownership requests of this block at
  the home is answered RspConflict, and both requests complete (release 2.3
  could leave one for ever).
- No APB access is performed again after a reset of either domain. The
  handshake between the bridge and the ``clk`` domain is four-phase, so an
  access that follows another at once may wait up to about three ``pclk``
  cycles longer for its ``apb_ready`` (from the design, not measured).
  ``rst_n`` must stay low across at least two rising edges of ``clk``.
- The main pool has ``TABLE_DEPTH`` + 22 entries, and the home tag's index
  stays 6 bits wide at depth 32. The full-load rate holds as before; with
  every request a miss the block loses up to two cycles in 40,000 in a
  quarter of the seeds (see Kermesite-IODC specification, General queue at
  the full rate), which stays open.
- Every view is new: GDS, netlist, LEF, SPEF, timing models, SDC and the scan
  chain file. Skew on ``clk`` at SS is 70.4 ps with 325.4 ps of insertion,
  macro pins included. The port registers' mean clock arrival is 300.0 ps
  on ``clk`` and 145.4 ps on ``pclk``. The earliest clock to output at FF
  is 211.8 to 235.1 ps on the ``clk`` groups, and the worst output slack at
  SS is 333.6 ps south, 270.8 ps north (snoops) and 201.3 ps north (home)
  (run signoff-20).
- The timing models of both modes agree with flat timing within 3.4 ps in
  every port group except ``scan_en`` in mode ``shift``, whose setup model
  at SS is 9.1 ps optimistic; the chip should keep 10 ps more on that input
  in shift, where its slack is about 7 ns.
- The chains hold 1,733 flip-flops each (1,734 in chains 3 and 7) and 90 on
  ``pclk``; see Scan and test.
- Standard-cell power at TT is 14.33 mW at full load, 5.21 mW at quarter
  load and 1.30 mW at idle, the block's full-load power 67.2 mW and the
  static drop 1.59% on VSS. All are estimates.

Release 2.3
-----------

Release 2.3 is release 2.2's routed database with a metal-only change: the
clock buffers of tag SRAM T3 and state SRAM S3 take their input from other
nets of the ungated ``clk`` tree, and 82 nets have new wires (run metal-01).
The cells, their places, the fill, the pins and the outline are release
2.2's, and the RTL and netlist function are unchanged. What the chip sees
differently:

- Skew on ``clk`` at SS is 57.3 ps, macro pins included (73.5 ps in release
  2.2), with 329.1 ps of insertion (328.6 ps). The macros' clock pins arrive
  at 271.8 to 284.1 ps (255.1 to 282.8 ps). The port registers' mean clock
  arrival stays 304.4 ps on ``clk`` and 141.1 ps on ``pclk``.
- The GDS, netlist, SPEF, timing models and LEF obstructions are new. The
  port figures move by at most 4.7 ps: the earliest clock to output at FF
  is 214.3 to 220.3 ps on the ``clk`` groups (214.0 to 221.8 ps), 1.5 ps
  earlier on the north groups, and the worst output slack at SS is 424.8
  ps south, 259.0 ps north (snoops) and 204.1 ps north (home) (427.1,
  257.4 and 203.5 ps). The tables below give release 2.2's figures.
- The shift models now carry the bound between ``pclk`` and ``clk`` on
  ``scan_en``, so its setup arcs at SS and TT are a few picoseconds more
  pessimistic than its own clock's paths need. Every port group of both
  modes agrees with flat timing within 2.3 ps, and the margin of 5 ps on
  ``scan_en`` that release 2.2 asked for is no longer needed (``make
  output-timing`` in run signoff-18).
- The chain file, the chains and their order are release 2.2's.
- Standard-cell power at TT is 14.00 mW at full load, 5.17 mW at quarter
  load and 1.29 mW at idle, the block's full-load power 66.8 mW and the
  static drop 1.58% on VSS, as in release 2.2. All are estimates.

Release 2.2
-----------

Release 2.2 is release 2.1's RTL (RTL freeze at commit 83c4d1d) and bench
laid out again with 50 spare cell groups, and it adds two kinds of hand-off
view: the scan chain file ``iodc_scan.def`` and timing models in mode
``shift`` (``iodc_shift_ss.lib``, ``iodc_shift_tt.lib``,
``iodc_shift_ff.lib``). The outline, the pins and their order, the macros'
places and the power grid are those of release 2.1. What the chip sees
differently:

- The ports, messages, registers, latencies and order rules are release
  2.1's. The bench passes on the RTL and on the final netlist unchanged.
- The netlist holds 850 spare cells whose inputs are tied and whose outputs
  drive nothing (section Spare cells). The LEF abstract keeps its outline
  and pins, and its obstructions follow the new routing.
- The timing models, SPEF and netlist are new. The mean register clock
  arrival at SS is 304.4 ps on ``clk`` and 141.1 ps on ``pclk`` (313.7 and
  130.7 ps in release 2.1), the insertion on ``clk`` is 328.6 ps with
  73.5 ps of skew (333.7 and 57.4 ps), and the tables below give release
  2.2's port figures. The earliest clock to output at FF is 214 to 222 ps
  on the ``clk`` groups (222 to 229 ps in release 2.1), which leaves the
  chip's receivers 8 ps less hold margin.
- The chip times the scan ports from the shift models, which agree with
  flat timing within 2.5 ps, as the functional models do (``make
  output-timing`` in run signoff-17).
- The test team reads the chain order from ``iodc_scan.def`` (section Scan
  chain file). The chains keep their flip-flops, lengths and polarities,
  and their order is new.
- Standard-cell power at TT is 14.00 mW at full load, 5.17 mW at quarter
  load and 1.29 mW at idle (14.05, 5.23 and 1.37 mW); the block's full-load
  power is 66.8 mW and the static drop 1.58% on VSS and 1.23% on VDD, as in
  release 2.1. All are estimates.

Release 2.1
-----------

Release 2.1 is release 2.0's RTL (RTL freeze at commit 83c4d1d) with less
standard-cell area: 10,930.8 um2 of cells and taps against 12,407.4, so that
the block fills 52.6% of the frozen core instead of 56.8% (runs area-01,
area-02 and signoff-15). Synthesis maps with the library's small-drive
cells, the scan chains are stitched again by leaf net after the clock tree,
hold repair uses delay cells, the tree's leaf buffers are BUFx6f and the
rows have no end cells. The outline, the pins and their order, the macros'
places and the power grid are those of release 2.0, so the LEF abstract
keeps its outline, pins and obstructions. What the chip sees differently:

- The ports, messages, registers, latencies and order rules are release
  2.0's. The bench of release 2.0 passes on the RTL and on the final
  netlist unchanged.
- The timing models, SPEF and netlist are new. The clock tree is slower by
  about 15 ps: the mean register clock arrival at SS is 313.7 ps on ``clk``
  and 130.7 ps on ``pclk`` (298.3 and 129.3 ps in release 2.0), and the
  insertion on ``clk`` is 333.7 ps with 57.4 ps of skew (315.8 and 60.8 ps).
  The port budgets count from the new mean arrival, so the tables below
  give release 2.1's figures. The earliest clock to output at FF is now 222
  to 229 ps on the ``clk`` groups (210 to 211 ps in release 2.0), which
  gives the chip's receivers more hold margin.
- The models agree with flat timing within 2.5 ps in every port group
  (``make output-timing`` in run signoff-15), as release 2.0's did within
  2.4 ps.
- Standard-cell power at TT falls to 14.05 mW at full load (16.45 mW), and
  the whole block's full-load power to 66.8 mW (69.2 mW); the static drop
  is 1.58% on VSS and 1.23% on VDD (1.61% and 1.23%). All are estimates.
- The nine scan chains keep their flip-flops, lengths and polarities, but
  the order of the flip-flops in each chain is new. A tester's chain
  description must be read from release 2.1's netlist, as the own scan
  check does.

Release 2.0
-----------

Release 2.0 is built from its own RTL (RTL freeze at commit 83c4d1d) and laid
out again by ``make signoff`` in the frozen outline, with the same pins and
pin order, placed by the same floorplan script. The LEF abstract, the pin
positions and the power grid are therefore those of release 1.0, and every
other view is rebuilt. What the chip sees differently from release 1.1:

- Dispatch takes a writeback or release beside a general request in the same
  cycle (Kermesite-IODC specification, Main pool). A general request that
  transferred after a writeback no longer waits a cycle behind it at
  dispatch, unless both need the same bank queue, so its completion can come
  a cycle earlier than in release 1.1. It is never taken into the table
  before a writeback or release that transferred before it (Kermesite-IODC
  interface, Handshakes).
- The I/O stack is held back at its limit of 60 outstanding general requests
  in no cycle of the bench's full-load run over 80,000 cycles at a round trip
  of 31, where release 1.1 held it back 24 to 71 cycles. The deepest general
  queue since reset is readable in register GQ_PEAK (0x040).
- Two table entries are kept for writebacks and releases, so two recall
  answers behind a table full of general requests claim at once (17 to 21
  cycles from the snoop in the bench, against 98 in release 1.1), and a
  third waits for a freed entry.
- The request slot of release 1.1 is ordinary RTL, with the same timing at
  the ports.
- The scan chains are nine, as before, over the 13,704 registers of release
  2.0; their lengths differ from release 1.1's, and the scan check reads them
  from the netlist.
- The timing models are one set, one for each corner, each with an early
  arc for every output and with setup and hold arcs that carry the block's
  own OCV derate. They agree with flat timing within 2.4 ps in every port
  group (run views-04), so the chip needs no extra margin for them. The
  sections below give their figures on release 2.0's layout where marked,
  and otherwise the figures of release 1.0's, which they match within the
  differences of the two layouts.
- Full-load power at TT is 69.2 mW with the SRAMs at the specification's
  figures (an estimate), against 67.3 mW in release 1.0.

Release 1.1, release 1.0 with ECO 1 on its routed database, is built from its
own commit (see the README's table of releases).

Hand-off views
--------------

``make handoff`` builds every view from the final database into
``build/final/``, and ``make signoff`` builds them as part of its run. The
figures below come from release 2.2's run signoff-17 unless a run of an
earlier release is named. Release 2.4's views are new, and its figures that
a chip needs first are given in section Release 2.4; the tables were not
redone for it.

.. list-table::
   :header-rows: 1
   :widths: 22 30 18 30

   * - File
     - View
     - Corner and mode
     - Built from
   * - ``iodc.gds``
     - layout of the routed block with the standard cells merged; the SRAM
       cells are empty, because the kit has no layout for them
     - all
     - final DEF and the kit's cell GDS
   * - ``iodc.v``
     - gate-level netlist of the routed block with its nine scan chains,
       without tap and filler cells
     - all
     - final database
   * - ``iodc.lef``
     - abstract with the outline, signal pins on their edges (M5 on the
       south and north edges, M4 on the west edge), VDD and VSS pins on the
       M9 straps, and obstructions on every layer over the core
     - all
     - final database
   * - ``iodc_ss.lib``, ``iodc_tt.lib``, ``iodc_ff.lib``
     - timing model of the ports, each written in a session of its own at
       the edges that the driving cells give the inputs; each output has a
       late clock-to-output arc from its latest path and an early one from
       its earliest, and the setup and hold arcs carry the block's own OCV
       derate; the delay arcs carry no derate, no uncertainty and no driver
     - SS, TT, FF; ``func``
     - final DEF, the SPEF of that corner, ``func`` constraints without the
       driving cells but with their edges
   * - ``iodc_shift_ss.lib``, ``iodc_shift_tt.lib``, ``iodc_shift_ff.lib``
     - timing model of the ports in scan shift, written as the ``func``
       models are, with the scan ports' arcs and the functional ports' arcs
       at the shift clocks
     - SS, TT, FF; ``shift``
     - final DEF, the SPEF of that corner, ``shift`` constraints without the
       driving cells but with their edges
   * - ``iodc_ss.spef``, ``iodc_tt.spef``, ``iodc_ff.spef``
     - extracted parasitics of the routed block
     - SS, TT, FF
     - final database and the kit's extraction rules
   * - ``iodc_func.sdc``, ``iodc_shift.sdc``
     - constraints as sign-off reads them after the clock tree, with
       propagated clocks
     - ``func``, ``shift``
     - ``constraints/`` applied to the final database
   * - ``iodc_scan.def``
     - scan chains in DEF 5.8, with the flip-flops of each chain in shift
       order and its clock, edge, length and polarities in comment lines
       (section Scan and test)
     - ``shift``
     - final database
   * - ``port_timing.txt``
     - the SS model's port timing against the port budgets (below)
     - SS; ``func``
     - ``iodc_ss.lib`` and the mean register clock arrival of the final
       database

Each mode has a model of its own at each corner. All six describe the same
cell, ``iodc``, with the same pins, so a chip's timer reads
``iodc_<corner>.lib`` in its functional scenarios and
``iodc_shift_<corner>.lib`` in its shift scenarios and changes nothing else.
Both modes in one file would rest on the ``mode`` attribute of the timing
groups, and a timer that does not read it applies the arcs of both modes at
once.

In mode ``shift`` the chip reads these arcs from the shift model, with
``test_mode`` held at 1:

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Ports
     - Clock
     - Arcs
   * - ``scan_in[0]`` to ``scan_in[7]``
     - ``clk``
     - setup and hold
   * - ``scan_in[8]``
     - ``pclk``
     - setup and hold
   * - ``scan_en``
     - ``clk`` and ``pclk``
     - setup and hold to each clock, from the worst path into that clock's
       flip-flops and clock gates
   * - ``scan_out[0]`` to ``scan_out[7]``
     - ``clk``
     - late and early clock to output
   * - ``scan_out[8]``
     - ``pclk``
     - late and early clock to output
   * - functional ports
     - as in ``func``
     - as in the ``func`` model, timed at the shift clocks
   * - ``rst_n``, ``presetn``
     - ``clk`` and ``pclk``
     - setup, which the chip may leave untimed because the tester moves the
       resets only while the scan clocks are stopped

The shift model keeps the functional ports, because the shift constraints
give them their budgets too and the writer times every constrained port.
Their arcs are those of the functional model within 0.004 ps,
and a chip may equally leave them untimed in shift.

The macros have abstract and typical-only timing views. Slow-corner timing
through them is derated by 10% instead of 5%, and every figure in the
Liberty model or a timing report that rests on them is an estimate.

Timing model against the port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SS model was read at 20 ps clock and data transition and a 5 fF load.
Port budgets count from the mean clock arrival at the block's registers,
304.4 ps for ``clk`` and 141.1 ps for ``pclk`` at SS on release 2.2's
layout, with 35 ps setup and 8 ps hold uncertainty. Both figures count from
the clock port's edge through the BUFx2 that sign-off assumes there, about
27 ps of ``clk``'s and 30 ps of ``pclk``'s at SS. Times are in ps, and each
figure is the worst of its group. The output hold slack is read from the
early arcs. The model and the figures are those of release 2.2 (run
signoff-17, ``port_timing.txt``). The last two columns give the worst slack
of the same ports in OpenROAD's timing of the flat layout at SS, with the
constraints as they stand (the flat timing of ``make output-timing`` in the
same run).

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 8 9 9 9 9 9 9 9

   * - Ports
     - Budget
     - Setup
     - Hold
     - Input slack
     - Input hold slack
     - Clock to output
     - Output slack
     - Output hold slack
     - Flat input slack
     - Flat output slack
   * - ``ios_*``
     - 470
     - 196.3
     - 180.2
     - 170.3
     - 116.2
     - 495.4
     - 480.0
     - 79.5
     - 169.0
     - 427.1
   * - ``snp_*``
     - 640
     - 44.2
     - 187.3
     - 152.4
     - 109.1
     - 483.3
     - 322.1
     - 85.0
     - 153.9
     - 257.4
   * - ``hom_*``
     - 640
     - -15.2
     - 177.8
     - 211.8
     - 118.6
     - 543.8
     - 261.6
     - 92.0
     - 212.5
     - 203.5
   * - ``apb_*``
     - 2,000
     - 85.2
     - 57.4
     - 2,738.7
     - 75.7
     - 327.3
     - 2,778.8
     - 116.2
     - 2,746.8
     - 2,729.4

This reading of the model cannot be set beside flat timing at the outputs.
The budget's mean arrival includes the clock port's BUFx2, which the arcs
leave out. The arcs also leave out the 5% derate, and the table is read at
5 fF, without the output pin's own load, which a chip adds. For
``hom_req_data[18]`` at SS on release 2.0's layout these are 25.9, 24.0 and 3.0 ps of the 53.3 ps
between the arc so read (449.7 ps) and the flat arrival (503.0 ps), and
0.5 ps is the model's own error (run views-04). The chip applies the first
two itself and reads the third, so its timing of the model agrees with flat
timing (next section).

The first models, written by the layout tool, left the clock tree's latency
out of the clock-to-output arcs: a chip-level timing run read 306 ps from
``clk`` to ``hom_req_data[18]``, where the flat timing has 588 ps from the
clock pin. The models are now written by a timing session of their own from
the final DEF and the SPEF of the corner.

Timing the models at chip level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip applies to the model what its delay arcs leave out: its own cell
derates on the model's instance (late 1.05, early 0.95), its own clock tree
to ``clk`` and ``pclk``, its own drivers on the ports and the uncertainty
(35 ps setup, 8 ps hold). The rest is written into the model, one corner a
session (``make views``):

- Edges. ``flow/timing_model_edges.tcl`` measures, in flat timing of the
  corner with the derates at 1, the edge that sign-off's BUFx2 driving cell
  gives every input (62.9 ps rising on ``clk`` at SS in release 2.1).
  ``flow/timing_model.tcl`` writes the model with these edges and without
  the driving cells, whose delay the chip's own drivers stand for. The arcs
  have no clock transition axis, so a model written at ideal edges has a
  faster clock tree than the block (15.8 ps to ``hom_req_data[18]``'s
  register at SS, run views-02), and the chip cannot put that back.
- Early arcs. ``write_timing_model`` gives each output one arc, from its
  latest path. The generator adds a second ``rising_edge`` arc from the same
  clock, built from the output's earliest path in the same conditions: the
  late arc's tables moved by the difference between the earliest and the
  latest arrival, rise and fall apart. The early arc carries
  ``sdf_cond : "early"``. Two arcs alike in pins, type and conditions are
  merged into one when sta reads the library, and the mark keeps them
  apart. sta evaluates no condition from it and takes the later arc for max
  and the earlier for min (``make output-timing`` checks this for the
  chosen outputs at every corner).
- Derated setup and hold. The chip's cell derate reaches the model's delay
  arcs but not its setup and hold arcs, which are constraints. The
  generator times each input from a clocked input delay of 0, with the
  constraints' derates and without (5%, and 10% on the SRAM cells), and
  moves its setup and hold arcs by the difference in worst slack. Over the
  four port groups, that makes the setup arcs 6.8 to 28.3 ps larger at SS
  and the hold arcs 4.1 to 12.9 ps larger at FF (run views-03). An input
  that both clocks check (``scan_en`` in shift, and the reset inputs) is
  timed to one clock at a time, and the arcs of each clock move by the
  derate of that clock's own paths. From release 2.3, where such an
  input's worst setup path, with the constraints' own port delays, runs
  from the other clock under the bound between the clocks, the capture
  clock's setup arcs of that input also move by the difference.

The generator checks its own paths against those of ``write_timing_model``.
The latest arrival at each output's own load gives back the written late
arc (worst difference 0.000 ps at every corner), and each input's written
margin and plain slack add up to the same figure for every input of a clock
(1,141.0 ps for ``clk`` setup in ``func`` and 9,965.0 ps in ``shift``, the
period less the uncertainty). The reset
inputs ``rst_n`` and ``presetn`` stand apart from that sum, because their
bound ignores the clock latency, and their arcs are moved by the derate of
their data paths alone.

``make output-timing`` times each model as a chip times it, alone in a
wrapper with a BUFx2 on every input, 5 fF loads, 5% derates, the
uncertainty, the mode's bound between the clocks and the budgets counted
from the flat timing's reference register, and compares every port group
with flat timing by OpenROAD from the final DEF, the SPEF and the
constraints of the model's mode. It fails when a group's worst slack
differs by more than 5 ps in either mode. ``make output-timing-bad`` shows
it failing on the functional FF model with its early arcs unmarked, and on
the shift FF model with the clock-to-output arcs of ``scan_out[*]`` moved
10 ps earlier. The table gives, for the functional models, the chip's worst
slack of each group less that of flat timing, in ps, on the layout of
release 2.2 (run signoff-17), and in brackets on that of release 2.1 (run
signoff-15). Positive means the model is optimistic.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Ports
     - Output setup, SS
     - Output setup, TT
     - Output setup, FF
     - Output hold, FF
     - Input setup, SS
     - Input hold, FF
   * - ``ios_*``
     - -0.1 (-0.2)
     - -0.1 (0.1)
     - -0.1 (0.0)
     - -0.2 (-0.1)
     - 1.9 (2.0)
     - 1.0 (0.5)
   * - ``snp_*``
     - 1.5 (0.6)
     - 1.3 (0.6)
     - 1.2 (0.5)
     - -0.1 (-0.1)
     - 2.0 (2.1)
     - 0.5 (0.5)
   * - ``hom_*``
     - 0.3 (-0.0)
     - 0.1 (0.2)
     - 0.1 (0.1)
     - -0.2 (-0.3)
     - 2.0 (2.2)
     - 0.6 (0.5)
   * - ``apb_*``
     - -0.3 (-0.5)
     - -0.3 (-0.4)
     - -0.4 (-0.5)
     - 0.2 (0.5)
     - 2.3 (2.5)
     - 0.3 (0.0)

Every group agrees within 2.5 ps, so the chip needs no margin for the model
beyond its own derates, clock tree, drivers and uncertainty. The release 1.0
models, written at ideal edges with one arc an output and underated setup
and hold arcs, differed by up to 17.8 ps at output setup, 11.1 ps at output
hold and 31.4 ps at input setup in the same comparison.

The shift models, compared in the same way with the shift constraints, give
the functional models' figures for the functional groups, and these for the
scan ports, on release 2.2's layout (run signoff-17) and in brackets on
release 2.1's (run views-05):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Ports
     - Output setup, SS
     - Output setup, TT
     - Output setup, FF
     - Output hold, FF
     - Input setup, SS
     - Input hold, FF
   * - ``scan_*[0:7]``
     - 2.1 (2.0)
     - 1.8 (1.7)
     - 1.6 (1.5)
     - -1.5 (-1.2)
     - 1.3 (1.7)
     - 1.5 (1.1)
   * - ``scan_*[8]``
     - 0.2 (-0.0)
     - 0.3 (0.1)
     - 0.2 (-0.0)
     - -0.2 (-0.1)
     - 2.2 (2.4)
     - 0.4 (0.2)
   * - ``scan_en``
     -
     -
     -
     -
     - 2.5 (5.1)
     - 0.9 (0.7)

``scan_en``'s worst flat path at SS is launched from the input delay
referenced to ``pclk`` and captured by a ``clk`` flip-flop, under the shift
constraints' bound of one shift period between the clocks, which ignores the
capture clock's latency. A setup arc holds that latency inside its value, so
no arc of the model can carry the bound, and the model's worst is
``scan_en``'s path within ``clk``. On release 2.1's layout that path lay
3.0 ps above the bounded one, and the model missed the 5 ps limit. On
release 2.2's it lies 1.5 ps above, and the model agrees within 2.5 ps. On
release 2.3's layout it lay 5.9 ps (rising) and 26.7 ps (falling) above, and
the model was 6.3 ps optimistic. Since release 2.3 the model writer moves
``scan_en``'s setup arcs of ``clk`` by those differences, found with the
shift constraints' own port delays, and the model agrees within 0.5 ps (run
signoff-18). The chip needs no margin of its own on ``scan_en``.

Hold at the outputs
~~~~~~~~~~~~~~~~~~~

The chip times hold at its receivers from the early arcs. The table gives
each group's earliest clock to output at FF, in ps from the clock port's
edge, over every output of the group, on release 2.2's layout (run
signoff-17). Flat timing has the early derates and sign-off's BUFx2 on the
clock port, and ``from the pin``
leaves that cell's delay out. The model's smallest early arc of the group
is read at 5 fF and the pin's own load, and the chip's early arrival from
it includes the chip's BUFx2 and the 0.95 derate.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 12 12 12 12

   * - Ports
     - Earliest output
     - Flat, from the port
     - BUFx2
     - Flat, from the pin
     - Model's early arc
     - Chip from the model
   * - ``ios_*``
     - ``ios_cmp_data[21]``
     - 214.0
     - 10.8
     - 203.2
     - 213.7
     - 214.3
   * - ``snp_*``
     - ``snp_rsp_data[13]``
     - 217.6
     - 10.8
     - 206.8
     - 217.6
     - 218.0
   * - ``hom_*``
     - ``hom_cmp_crd``
     - 221.8
     - 10.8
     - 211.0
     - 221.8
     - 222.0
   * - ``apb_*``
     - ``apb_rdata[23]``
     - 141.0
     - 11.9
     - 129.1
     - 136.1
     - 141.5

The early arcs and the input derate were checked with OpenSTA's ``sta``
only. A chip tool that merges timing groups by other rules, or reads
``sdf_cond`` as a condition, must be checked against this table before it
times hold from the model.

Clocks and budgets
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 56

   * - Clock
     - Functional
     - Scan shift
     - At the boundary
   * - ``clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - south edge centre, insertion delay at most 350 ps and skew at most
       80 ps inside the block, macro clock pins included
   * - ``pclk``
     - 5.0 ns (200 MHz)
     - 10 ns
     - west edge, asynchronous to ``clk``

Both clocks carry 35 ps setup and 8 ps hold uncertainty. Every crossing
between ``clk`` and ``pclk`` lies inside the block behind its own
synchronizers, and the chip needs no constraint between the two clocks for
it.

Port budgets are counted from the mean clock arrival at the block's
registers, input and output alike, with a minimum of 0 ps. They assume that
the flops of the I/O stack and of the mesh stop that meet the port registers
have clock trees balanced to the same figure as the block's.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Ports
     - Budget
     - Note
   * - ``ios_*``
     - 470 ps
     - ``ios_cmp_ready`` is not registered and uses all of the cycle that
       the budget leaves
   * - ``snp_*``, ``hom_*``
     - 640 ps
     - the mesh stop is the farther neighbour
   * - ``apb_*``
     - 2.0 ns on ``pclk``
     -
   * - ``scan_*``
     - 2.0 ns in mode ``shift``
     - ``scan_en`` is timed at 100 MHz
   * - ``rst_n``, ``presetn``
     - asynchronous
     - synchronized inside the block
   * - ``test_mode``
     - static
     - 0 in mode ``func``, 1 in mode ``shift``

Port timing assumes a ``BUFx2_ASAP7_75t_R`` driving every input and a 5 fF
load on every output.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 16 66 10

   * - Edge
     - Pins
     - Count
   * - south, centre
     - ``ios_req_*``, ``ios_cmp_*``, ``clk``, ``rst_n``
     - 102
   * - north, centre
     - ``snp_*``, ``hom_*``
     - 192
   * - west, below T0
     - ``apb_*``, ``pclk``, ``presetn``, ``scan_en``, ``scan_in``,
       ``scan_out``, ``test_mode``
     - 103

Signals are routed inside the block on M1 to M7, and M8 and M9 carry power
only. The chip can route no signal over the block.

Power
-----

The block has one supply, VDD, and its ground, VSS. Its grid has M1 and M2
followpins, M5 and M6 straps (denser over the SRAMs), thin M7 straps between
the signal tracks, and M8 and M9 meshes that meet the bumps. The
bumps lie on a 50 um grid over the whole outline, offset 25 um from the die's
lower-left corner, VDD where the two grid indices sum to an even number and
VSS elsewhere. On the frozen outline that is fifteen bumps, eight VDD and
seven VSS.
For the drop analysis each bump feeds its rail's M9 straps at every crossing
with the rail's M8 straps within a 20 um square centred on the bump.

Standard-cell power at TT was measured on the final netlist over the window
of each of the bench's load runs (run signoff-17 of release 2.2; the
full-load window is 80,000 cycles). Release 2.1's figures (run signoff-15)
are in brackets. The figures leave out the SRAMs and rest on their
typical-only views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Workload
     - Standard-cell power
     - Share of full load
     - Limit
   * - full load (a request every cycle, a snoop every other)
     - 14.00 mW (14.05)
     - 100%
     -
   * - quarter load
     - 5.17 mW (5.23)
     - 36.9% (37.2%)
     - 40%
   * - idle (clocks running, no traffic)
     - 1.29 mW (1.37)
     - 9.2% (9.8%)
     - 15%

Sign-off's power analysis of the full-load run gives 66.8 mW for the whole
block (66.8 mW in release 2.1), SRAMs included at their Liberty power and
the specification's access figures, and a static drop of 1.58% on VSS and
1.23% on VDD at that power, against 2.4% (run signoff-17). Both are
estimates. The spare cells draw leakage alone. The first build of release
2.2, whose spare flip-flops were on the ungated tree, drew 1.70 mW at idle
(run signoff-16).

The block's static drop is limited to 3% of the supply on each rail at 1.25
times full-load power, which is 2.4% at full-load power, measured from the
bump feed points. Drop in the bumps and the package is outside this figure
and is the chip's share. The SRAM figures used for the drop analysis are 4.0
mW for each 256x128 tag macro, 1.5 mW for each 256x32 state macro and 1.2 mW
for each 64x64 register file, all at the full access rate. Every drop figure
that rests on them is an estimate.

Spare cells
-----------

From release 2.2 the block carries 50 spare groups for fixes that change
only metal and vias (Kermesite-IODC specification, section Spare cells).
Their instances are named ``spare_<group>_<kind>_<n>``, with the group's tie
cells ``spare_<group>_tiehi`` and ``spare_<group>_tielo``. Every input is
tied, the spare flip-flops' clocks too, and every output is open, so the
netlist and the abstract show 850 cells whose outputs drive nothing. A
chip-level lint or power check should pass them by. They draw leakage alone
(the spare cells drew 0.104 mW in all at idle while their flip-flops were
clocked, run signoff-16, and only their leakage now).

A fix with spares keeps every cell of the final layout in its place and
changes wires and vias alone: the chosen spares' inputs are taken off their
ties and their outputs joined to the logic. A spare flip-flop gets its clock
from the nearest leaf net of the clock that the new register needs, gated or
not, which adds one sink to the tree. The fix is judged by sign-off's
``[frozen]`` table with ``base_layers`` kept and the added sink listed under
``except`` for the clock tree. A fix that needs more than a tile's group, or
a cell kind that the groups do not hold, needs new base layers.

Reset and link reset
--------------------

``rst_n`` must reach the block, the I/O stack and the mesh stop together,
because it is the link reset of all three channels, and it must stay low
across at least two rising edges of ``clk``. Each neighbour clears its
side of the channels with it, drops every transfer in flight, drives no valid
while it is asserted and returns no credit before the fourth ``clk`` edge
after it rises. The I/O stack drops its ownership of every line tracked
through the block, since the block loses every ownership record. ``clk``
must run while ``rst_n`` is asserted, because the block's flip-flops take a
synchronous reset. After ``rst_n`` rises the block clears its directory for
256 cycles before it opens its ports and returns its initial credits.

``presetn`` resets only the APB bridge and may be asserted alone at any
time. With ``test_mode`` at 1 the reset ports drive the block's synchronous
resets directly, past the synchronizers, so that the tester controls them.

Scan and test
-------------

The block has full scan in nine chains, stitched by location in layout and
then again by leaf net of the clock tree.
``scan_en`` selects shift and enables every clock gate, and ``test_mode`` at
1 puts the block's resets under the reset ports.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - Polarity at ``scan_out``
   * - 0, 2, 4 and 6
     - ``clk``
     - 1,734 each
     - true
   * - 1, 3, 5 and 7
     - ``clk``
     - 1,735 each
     - inverted
   * - 8
     - ``pclk``
     - 90
     - true

Shift runs at 100 MHz on both clocks, with ``test_mode`` at 1 and
``scan_en`` at 1, and the scan ports have a 2.0 ns budget in mode ``shift``.
Chains 1, 3, 5 and 7 shift out inverted in release 2.5, because every scan
flop passes its data inverted and those chains hold an odd number of flops
(chains 0 to 2 and 4 to 6 in release 2.4, chains 1 to 3 and 5 to 7 in
releases 2.0 to 2.3). Every chain was shifted through on the final netlist
of release 2.5, each flip-flop's state checked after every load (own scan
shift check, run signoff-26). In mode ``func`` both
``test_mode`` and ``scan_en`` must be held at 0.

The BIST controller runs a March C- over all ten SRAMs when software starts
it (see the Kermesite-IODC interface, section BIST). The bench's BIST test
passed on the final netlist (run signoff-17, ``make check-bist``), and the
same test on a copy whose tag SRAM model reads one bit stuck at 0 ended with
``BIST_FAIL`` naming all four tag macros and ``BIST_ADDR`` at address 255.

Scan chain file
~~~~~~~~~~~~~~~

The order of the flip-flops in each chain is given by ``iodc_scan.def``,
which ``make handoff`` writes from the final database by following each chain
from ``scan_in`` to ``scan_out``. Pattern generation should read this file
rather than trace the netlist. It is a DEF 5.8 file with a SCANCHAINS section
alone. Chain ``chain_i`` starts at PIN ``scan_in[i]``, stops at PIN
``scan_out[i]`` and lists its flip-flops in shift order, the one next to
``scan_in`` first, as an ORDERED list in which each flip-flop has
``( IN SI ) ( OUT QN )``. Its PARTITION names its clock and edge
(``clk_rise``, ``pclk_rise``) with MAXBITS at the chain's length, so that a
tool that reorders or repartitions the chains keeps each within one clock edge
and at its length. Instance names are escaped as in the block's DEF. The file
can be read on top of the block's DEF, for example with OpenROAD's
``read_def -incremental iodc_scan.def`` after ``read_def iodc.def``, which
creates the nine chains in the database.

DEF has no field for polarity, so the file gives clocks and polarities in
comment lines of fixed form, which a DEF reader skips:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Line
     - Meaning
   * - ``#chain chain_1 clock clk edge rise length 1701 scan_out inverted``
     - the chain's clock port, active edge and number of flip-flops, and
       whether ``scan_out`` shows each bit as it entered ``scan_in`` (true) or
       inverted
   * - ``# 612 inverted`` after a flip-flop of an ORDERED list
     - the flip-flop's place, counted from 1 at ``scan_in``, and whether the
       value that it holds, which it took at SI, is the ``scan_in`` bit true
       or inverted; QN shows the complement of that value
   * - ``#spares 100`` and ``#spare NAME``
     - the number of spare flip-flops and each of them

Every scan flip-flop has only a QN output, and no link between two flip-flops
inverts in release 2.2, so the flip-flop at place n holds the bit true when n
is odd.

Spare flip-flops are the SDFH cells named ``spare_<group>_<kind>_<n>``. Each
has D, SI, SE and CLK on a tie cell and QN open. They are on no chain and
hold no scan bit, and the file lists them as spares. Release 2.2
has 100, two in each spare group (Kermesite-IODC specification, section Spare
cells).

The own scan shift check (``make check-scan``) reads the chains from this file
with the final netlist. The layout tool first reads the file back into the
final database. The file is then held against the netlist, where every scan
flip-flop other than the spares must be on exactly one chain. Last, 18 patterns
are shifted through all chains at 100 MHz in the simulator, every flip-flop's
QN is compared after each load with what the file's order and polarities
predict, and ``scan_out`` is compared in every cycle. The patterns are chosen
so that a file that names any flip-flop in another's place fails.

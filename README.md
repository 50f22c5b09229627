# Kermesite-IODC

Kermesite-IODC is the I/O directory cache of one I/O stack of a multi-socket server CPU. It sits between the
stack's PCIe root ports and its mesh stop, keeps the address and state of every line that inbound DMA holds in
ownership while the line's home is the other socket, answers the home's snoops for those lines, and recalls a
line from the I/O stack when a snoop or a full directory set needs it. Line data never enters the block.

It is one flat ASAP7 block at 850 MHz: four address-interleaved tag banks of 256 sets by 4 ways (one
256x128 tag SRAM and one 256x32 state SRAM each), a transaction table with full-address match, a 64-entry
inbound queue in two 64x64 register files, credit-based snoop and home channels, an APB register port and a
March C- BIST controller for all ten SRAMs.

![routed layout](runs/iodc_final.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst) and
the notes for chip integration are in [doc/integration.rst](doc/integration.rst).

## Status

The design is signed off. `make signoff` ran from a fresh clone of commit bbb7f2a into an empty build folder
(run signoff-09; later commits change documents and run records only): it rebuilt every stage from the RTL
to GDS and views, and the sign-off command gave **SIGNOFF PASS** (29 checks passed, five not applicable,
nothing pending) with the frozen outline as a goal in the locked limits, and every own check passed and
failed on its planted fault. The layout is the same as that of run final-04, built from the RTL of commit
18fdfa3 and the flow of commit c2a992c. **RTL freeze** is declared at commit 18fdfa3: a later RTL change
needs a reason from a report, a review row or a failing test. The frozen outline is a die of 266.76 by
134.46 um (35,869 um2) with a core of 264.60 by 132.30 um at 53.9% utilization. Power, drop and every SRAM
path rest on typical-only SRAM views, so those figures are estimates. Its record, with the
worst paths and the figures against the first full pass, is [runs/signoff-09.rst](runs/signoff-09.rst).

Closed:
- specification, interface, review table and integration notes (`doc/`), with the synthesized cell count
  of each unit (run units-01);
- Murphi message and pipeline models, passing, with probes that show each rule is needed (`make model`);
- full RTL at `TABLE_DEPTH` 32 (62,388 synthesized cells, against 48,000 planned), and a self-checking
  bench of twelve runs that passes in Verilator and the four-state simulator, with line and branch
  coverage (99.3% of lines, 98.6% of branches) and the mutant bars passing (27 of 30, and 20 of 20 in
  control logic);
- the order of immediate and deferred snoop responses, and the latencies that the pipeline fixes without
  contention (snoop answer, miss or writeback to its home request, hit to its completion, home completion to
  the completion), stated in the interface and checked by the bench (review rows CH-10 to CH-12);
- constraints by mode, synthesis, floorplan, power grid, scan, placement, clock tree, routing, ECO, GDS
  and hand-off views, each a scripted stage (`make final`);
- reset crossings, DRC and static drop at the bumps' feed points, each passing in sign-off;
- own checks of clock insertion and skew, gating share, SLVT share, utilization, power ratios, SRAM
  enables, scan shift through nine chains, the four-state reset and the bumps' feed points, each shown
  failing on a bad case, all run by `make signoff`;
- continuous integration with the source checks beside the flow, 10 to 17 minutes on a shared machine
  (runs ci-01 to ci-03).

Open:
- weakness CH-5 of the review table (a snoop every cycle to one bank starves that bank's requests);
- mutants 2, 4 and 24 survive and are argued equivalent in [tb/README.rst](tb/README.rst); the argument
  rests on invariants checked by assertions in the bench's runs, not on a proof;
- sign-off's DRC draws 76 of the 378 windows a run; eight draws have passed on this layout, and the whole
  die has not been checked in one run.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock `clk` at SS | 1.176 ns | setup +47.3 ps, hold +10.0 ps at FF (flow, extracted); sign-off setup 54.4 ps, hold 8.3 ps, 42 of 42 items | final-04, signoff-09 |
| Sustained inbound rate | 1.0 a cycle | 1.000 | bench `workload` |
| Sustained snoop rate | 0.5 a cycle | 0.500 | bench `workload` |
| Snoop answer without recall or contention | 6 cycles | held in every run (bench check) | bench |
| Clock insertion on `clk`, macros included | 350 ps | 315.0 ps | final-04 |
| Clock skew on `clk`, macros included | 80 ps | 62.2 ps | final-04 |
| Utilization | 54% | 53.9% (core 264.60 x 132.30 um) | final-04 |
| SLVT share | 25% | 0% | final-04 |
| Flip-flops behind clock gates | 90% | 99.9% | final-04 |
| Idle standard-cell power | 15% of full load | 8.5% | final-04 |
| Quarter-load standard-cell power | 40% of full load | 36.6% | final-04 |
| SRAM enables | none at idle, none without an access | none found | final-04 |
| Static IR drop | 2.4% at full load (3% at 1.25 times) | 1.59% on VSS, 1.23% on VDD at 67.3 mW, fed at the bumps' 198 feed points; estimate | signoff-09 |
| Clock-domain crossings | every crossing by a listed scheme | 11 of 11 items | signoff-09 |
| DRC | no class beyond a stock block's | no marker in eight draws of 76 of 378 windows | signoff-09, drc-draws |
| LVS, routing, antenna | clean | pass, pass, not applicable (the kit has no antenna rules) | signoff-09 |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | signoff-09 |
| Cells | 48,000 planned, 96,000 ceiling | 62,388 synthesized | final-04 |
| Die area (frozen outline) | 35,868 to 35,869 um2 | 35,868.5 um2 | signoff-09 |

Power figures are standard-cell power at TT from the bench's runs on the final netlist; they, the static
drop and every path that touches an SRAM rest on typical-only SRAM views, so they are estimates. The run
records are in [runs/](runs/), with the table of runs in [runs/runs.csv](runs/runs.csv).

## Building

The project needs the installed sign-off command `signoff`, which judges every check, and the synthesis,
layout, simulation and equivalence tools named with their versions in [tools/README.rst](tools/README.rst),
together with OpenROAD, KLayout, Verilator and the ASAP7 kit of OpenROAD-flow-scripts. `make model` also
needs Rumur (Debian package `rumur`).

| Target | What it does |
|---|---|
| `make sim` | the twelve bench runs in the four-state simulator and in Verilator |
| `make model` | the two Murphi models (outside CI, about ten minutes) |
| `make unit-cells` | synthesis with the units kept apart, for the cell count of each unit |
| `make place` | synthesis, floorplan, taps, power grid, scan, placement (`build/flow/`) |
| `make equivalence-place` | equivalence of the placed netlist with the RTL |
| `make cts route eco final views` | clock tree, routing, ECO, GDS and hand-off views (`build/final/`) |
| `make check-floorplan` | floorplan and scan targets on the placed design |
| `make irdrop` | early static drop of the placed design, fed at the bumps' crossings |
| `make checks checks-bad` | the own checks on the final layout and netlist, and each on its planted fault |
| `make sources` | the bumps' feed points of the final layout, written into the sign-off configuration |
| `make final-picture` | the layout picture above |
| `make signoff` | every stage to GDS and views, the sign-off command, then the own checks (`checks`, `checks-bad`, `check-floorplan`, `check-floorplan-bad`); fails when any of them fails |

`.ci/run` runs the source checks of the sign-off command (lock, design, bench, coverage, mutants) on four
cores beside the flow through placement, then the equivalence check, the early sign-off on the placed DEF and
the floorplan checks with their planted faults. The layout to GDS and views and the own checks on it run in
`make signoff`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench, its neighbour models and reference model; `tb/macros/` the SRAM models |
| `model/` | the Murphi protocol and pipeline models |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | the layout stages and their settings |
| `scripts/` | the project's own checks |
| `tools/` | everything that names the tools: make includes, synthesis script, versions |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs, run records, layout pictures and report excerpts |
| `doc/` | specification, interface, review table, integration notes |

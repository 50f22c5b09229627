# Kermesite-IODC

Kermesite-IODC is the I/O directory cache of one I/O stack of a multi-socket server CPU. It sits between the stack's
PCIe root ports and its mesh stop, keeps the address and state of every line that inbound DMA holds in ownership
while the line's home is the other socket, answers the home's snoops for those lines, and recalls a line from the
I/O stack when a snoop or a full directory set needs it. Line data never enters the block.

It is one flat ASAP7 block at 850 MHz: four address-interleaved tag banks of 256 sets by 4 ways, each with a 256x128
tag SRAM and a 256x32 state SRAM, a transaction table with full-address match, a 64-entry inbound queue in two 64x64
register files, credit-based snoop and home channels, an APB register port and a March C- BIST for all ten SRAMs.

![routed layout of release 2.5, with a white circle round each spare cell group](runs/iodc_final.png)

Documents: the [specification](doc/spec.rst), [interface](doc/interface.rst), [design review](doc/design_review.rst),
[integration notes](doc/integration.rst) and [release history](doc/releases.rst).

## Releases

| Release | Commit to build | Make target | Sign-off record | State |
|---|---|---|---|---|
| 2.5 | 0b0a572 | `make signoff` | [runs/signoff-26.rst](runs/signoff-26.rst) | not signed off: the sign-off command passes under the release bars (SIGNOFF PASS with `--release`, record compared), one own target open (below) |
| 2.4 | a940e8f | `make signoff` | [runs/signoff-21.rst](runs/signoff-21.rst) | not signed off: the sign-off command passes under the release bars (SIGNOFF PASS with `--release`, record compared), two own targets open (below) |
| 2.3 | 322368e | `make signoff-metal` | [runs/signoff-19.rst](runs/signoff-19.rst) | signed off under the release bars (SIGNOFF PASS with `--release`, record compared) |
| 2.2 | cb89e5f | `make signoff` | [runs/signoff-17.rst](runs/signoff-17.rst) | signed off (SIGNOFF PASS) |
| 2.1 | 977e88f | `make signoff` | [runs/signoff-15.rst](runs/signoff-15.rst) | signed off (SIGNOFF PASS) |
| 2.0 | 175d4f6 | `make signoff` | [runs/signoff-13.rst](runs/signoff-13.rst) | signed off (SIGNOFF PASS) |
| 1.1 | 9464865 | `make eco-signoff` | [runs/eco1-03.rst](runs/eco1-03.rst) | signed off (SIGNOFF PASS) |
| 1.0 | 1828ae7 | `make signoff` | [runs/signoff-10.rst](runs/signoff-10.rst) | signed off (SIGNOFF PASS) |

A release is built from its own commit (`git checkout 9464865` in a fresh clone), with its make target run into an
empty build folder, and that commit's README, run records and sign-off configuration describe it. The tags `v1.0` to
`v2.5` name the same commits, but a fresh clone may carry none, so the table is the reference. Release 2.3's
metal-only change (`flow/metal.tcl` and its trial scripts) is not needed on the layouts of releases 2.4 and 2.5; it
stays in the tree and runs with the make targets of commit 322368e. The commits after 0b0a572 change the bench's
seed studies (more seeds of the all-miss load, the pool probe), documents and run records, add two bench cases
(the victim tree cases of `races` and a response credit pulse as `rst_n` falls at the end of `reset_clk`, each
failing on a one-line fault that had passed every run; run verify-03), and add the parked-request trial in
`trials/parked-requests`, outside the build and CI; the RTL and flow of release 2.5 are unchanged.

## Targets

The figures are those of release 2.5 (commit 0b0a572) and come from its release run signoff-26 unless another
run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock `clk` at SS | 1.176 ns | sign-off setup 59.7 ps at SS, hold 5.1 ps at FF, 42 of 42 items; flow setup +42.2 ps, hold +8.3 ps | signoff-26 |
| Sustained inbound rate | 1.0 a cycle | 1.000 over 80,000 cycles in the full-load run; 40 of 40 seeds on release 2.4, not run again on 2.5 | signoff-26, seeds-04 |
| Full rate with every request a miss | 1.0 a cycle, never held | **Open.** RdCur alone: 40 of 40 seeds of 40,000 cycles, but 19 of 24 of 400,000 (the others lose 3 to 8 cycles). With writebacks: 35 of 40 and 1 of 8 hold it, the others lose 1 to 9 cycles or reach a general queue of 28 or 29 | seeds-05, seeds-06 |
| I/O stack held back at its limit | never (goal) | 0 cycles in the full-load run; deepest general queue 7 against 27 | signoff-26 |
| Sustained snoop rate | 0.5 a cycle | 0.500 | signoff-26 |
| Snoop answer without recall or contention | 6 cycles | held in every run (bench check) | bench |
| Clock insertion on `clk`, macros included | 350 ps | 326.8 ps | signoff-26 |
| Clock skew on `clk`, macros included | 80 ps | 62.9 ps | signoff-26 |
| Utilization | 54% | 52.99% in the frozen outline, spare cells included (own check and sign-off goal: at most 54.0%) | signoff-26, area-04 |
| SLVT share | 25% | 0% | signoff-26 |
| Flip-flops behind clock gates | 90% | 99.9%, spare flip-flops counted apart | signoff-26 |
| Idle standard-cell power | 15% of full load | 9.7% (1.30 of 13.43 mW; estimate) | signoff-26 |
| Quarter-load standard-cell power | 40% of full load | 37.6% (5.05 of 13.43 mW; estimate) | signoff-26 |
| SRAM enables | none at idle, none without an access | none found | signoff-26 |
| BIST on the final netlist | all ten SRAMs pass | passes; a stuck bit in a tag SRAM model fails it | signoff-26 |
| Static IR drop | 2.4% at full load (3% at 1.25 times) | 1.58% on VSS, 1.23% on VDD at 66.65 mW, fed at the bumps' 198 feed points; estimate | signoff-26 |
| Clock-domain crossings | every crossing by a listed scheme | 11 of 11 items, the reset selects kept as kit cells | signoff-26 |
| DRC | no class beyond a stock block's | no marker in the default draw | signoff-26 |
| LVS, routing, antenna | clean | pass, pass, not applicable (the kit has no antenna rules) | signoff-26 |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 (default draw), also with the bench of commit 9c8555c; seeds 2 and 3 were drawn on release 2.4 only (29 and 21 of 30) | signoff-26, verify-03, mutants-03 |
| Line and branch coverage | 90% | 99.5%, 98.9% | signoff-26 |
| Hand-off models | agree with flat timing within 5 ps | within 3.9 ps in every port group of both modes at SS, TT and FF; `scan_en` in shift within 0.9 ps | signoff-26 |
| Spare cells | a group within a stated distance of every region | 50 groups of 17 cells, 850 in all, 88.9 um2, none used; every row place within 30.0 um of a group (stated: 32 um) | signoff-26 |
| Cells | 48,000 planned, 96,000 ceiling | 68,344 synthesized standard cells | signoff-26 |
| Die area (frozen outline) | 35,868 to 35,869 um2 | 35,868.5 um2 | signoff-26 |

Power is standard-cell power at TT from the bench's runs on the final netlist. It, the static drop and every path
that touches an SRAM rest on typical-only SRAM views, so they are estimates. The run records are in [runs/](runs/),
with the table of runs in [runs/runs.csv](runs/runs.csv).

## Open items

Release 2.5 is not signed off. The sign-off command passes under the release bars, and one own target stands in
`signoff/pending`, the full rate with every request a miss (review rows R2.6-1 and R2.6-2):
- With RdCur alone, 5 of 24 seeds of 400,000 cycles lose 3 to 8 cycles: each hold of the general head for a full
  bank queue stays in the general queue, since the load has no writebacks (run seeds-06).
- With a writeback answering every eviction, 35 of 40 seeds of 40,000 cycles and 1 of 8 of 400,000 hold the rate.
  The inbound, home request and completion ports each carry one beat a cycle, the entries waiting for the two
  outbound ports stay in the pool, which is full in about a third of the cycles, and a writeback then finds no entry
  (runs seeds-05 and seeds-06).
- The parked-request trial (`trials/parked-requests`: requests whose bank queue is full are parked in their entries,
  bank queues of 4, pool of `TABLE_DEPTH` + 25) holds RdCur alone in 24 of 24 seeds and 4 of 4 at a depth of 64,
  but the mix in only 1 of 16, and its layout fills 53.86% of the outline. It is not adopted: the sign-off command's
  mutant draw on its RTL caught 25 of 30, below 85%, and two of the survivors need bench cases that do not exist yet
  (review row R2.6-3, runs seeds-06 and area-05).

The sign-off command's bench check notes that the twelve runs took 41 s together on the bench of commit 9c8555c,
over its aim of 40 s, which makes its mutant and gate-level checks slower. It noted 41 s both beside three simulator
builds (run verify-03) and in `.ci/run` on commit 33ced9e, which passed 10 of 10 steps.
The bench cases of commit b1ac4cc (test mode writes met by `presetn`, illegal state codes) add about 0.18 s to
the twelve runs in Verilator, timed run by run against the bench before them; the sign-off command's check was not
run on them (run verify-04).

Also open, from earlier releases:
- The mutant draws with seeds 2 and 3 were not run on release 2.5. On release 2.4 seed 3 caught 21 of 30, below the
  85% bar, and its nine survivors have no better test yet (review row R2.3-9, run mutants-03).
- The DRC deck was drawn once on release 2.5's layout (the default draw); release 2.3's extra draws covered its own
  layout only (review row R2.3-3).
- No fix has used a spare cell yet. The tree stage still chooses macro clock feeds on arrival alone (review row
  R2.3-11); skew is 62.9 ps of the 80 ps limit.
- Two home requests at the picker at once are judged exactly only rarely (review row R2.3-8).
- The invariant probe (`scripts/invariant_probe.sv`) names release 2.2's kept entries and was not run on releases
  2.4 and 2.5.
- The pipeline model leaves out the shared pool and the other banks, and `msg_2way` and `msg_banks` check safety
  and stuck states only. A timing tool other than OpenROAD's sta may misread the `sdf_cond` arcs.

## Building

The project needs the installed sign-off command `signoff`, which judges every check, and the synthesis, layout,
simulation and equivalence tools named with their versions in [tools/README.rst](tools/README.rst), together with
OpenROAD, KLayout, Verilator and the ASAP7 kit of OpenROAD-flow-scripts. `make model` also needs Rumur (Debian
package `rumur`). Every target builds into `build/`.

| Target | What it does |
|---|---|
| `make sim` | the twelve bench runs in the four-state simulator and in Verilator |
| `make model`, `make model-probes` | the two Murphi models (outside CI, about eleven minutes), and the probes that must each end in a counterexample |
| `make place` | synthesis, floorplan, taps, power grid, scan, placement with the spare cell groups (`build/flow/`) |
| `make cts route eco final views` | clock tree, routing, ECO, GDS and hand-off views (`build/final/`) |
| `make final-layout` | the routed database, DEF and netlist without GDS and views, as continuous integration builds them |
| `make handoff` | every hand-off view: GDS, netlist, LEF, Liberty by corner in both modes, SPEF, SDC by mode and the scan chain file `iodc_scan.def` |
| `make equivalence-place`, `make equivalence-final` | equivalence of the placed netlist, and of the final one, with the RTL |
| `make check-floorplan`, `make irdrop` | the floorplan and scan targets, and the early static drop fed at the bumps' crossings, on the placed design |
| `make checks checks-bad` | the own checks on the final layout and netlist (the spare groups and the scan chain file among them), and each on its planted fault |
| `make output-timing output-timing-bad` | the hand-off models of both modes timed as a chip times them beside flat timing, for every port group at SS, TT and FF, failing beyond 5 ps, and the same on a planted fault of each mode |
| `make signoff` | every stage to GDS and views, the sign-off command, then the own checks (`checks`, `checks-bad`, `check-floorplan`, `check-floorplan-bad`, `output-timing`, `output-timing-bad`, `all-miss-seeds`); fails when any of them fails |
| `make sources`, `make final-picture` | the bumps' feed points of the final layout, written into the sign-off configuration, and the layout picture above |
| `make unit-cells`, `make area-report`, `make unit-slack` | synthesis with the units kept apart for each unit's cell count, the final layout's standard-cell area by cause (runs area-01 and area-02), and the worst setup at SS and hold at FF of each unit's endpoints on the last sign-off run's extraction |
| `make workload-seeds` | the full-load run over 40 seeds with the dispatch probe, which counts the dispatch holds by cause (`build/seeds/`, outside CI) |
| `make no-writeback-seeds`, `make all-miss-seeds`, `make picker-seeds` | the full-load run without writebacks, the load in which every request misses (both mixes, also over 16 and 24 seeds of 400,000 cycles; `make all-miss-depth64` at a table depth of 64), and the home picker meetings of the full-load run, each over 40 seeds (runs verify-01, seeds-04, seeds-05 and seeds-06) |

`.ci/run` runs the sign-off command's source checks (lock, design, bench, coverage, mutants) on four cores beside
the flow through placement, then equivalence, the early sign-off on the placed DEF and the floorplan checks, then
the routed layout, its equivalence and the spare and scan chain checks, all with their planted faults. It took
16 min 9 s from a fresh clone with an empty HOME and a bare environment on release 2.4 (run ci-16); it was not run by
hand on release 2.5.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL of release 2.5, one module per file |
| `tb/` | the testbench, its neighbour models and reference model; `tb/macros/` the SRAM models |
| `model/` | the Murphi protocol and pipeline models, and the search for the request slot's bound |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | the layout stages and their settings |
| `scripts/` | the project's own checks |
| `tests/` | `tests/cases/` the planted faults of the own checks |
| `tools/` | everything that names the tools: make includes, synthesis script, versions |
| `signoff/` | the sign-off configuration of the layout (`iodc.toml`), that of release 2.3's change (`iodc_metal.toml`, run at commit 322368e), their shared part, the locked limits and the pending list |
| `runs/` | the table of runs, run records, layout pictures and report excerpts |
| `doc/` | specification, interface, review table, integration notes, release history |
| `.ci/` | the continuous integration script |

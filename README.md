# Kermesite-IODC

Kermesite-IODC is the I/O directory cache of one I/O stack of a multi-socket server CPU. It sits between the stack's
PCIe root ports and its mesh stop, keeps the address and state of every line that inbound DMA holds in ownership
while the line's home is the other socket, answers the home's snoops for those lines, and recalls a line from the
I/O stack when a snoop or a full directory set needs it. Line data never enters the block.

It is one flat ASAP7 block at 850 MHz: four address-interleaved tag banks of 256 sets by 4 ways, each with a 256x128
tag SRAM and a 256x32 state SRAM, a transaction table with full-address match, a 64-entry inbound queue in two 64x64
register files, credit-based snoop and home channels, an APB register port and a March C- BIST for all ten SRAMs.

![routed layout of release 2.3, with a white circle round each spare cell group and a white line along each moved macro clock feed](runs/iodc_metal.png)

Documents: the [specification](doc/spec.rst), [interface](doc/interface.rst), [design review](doc/design_review.rst),
[integration notes](doc/integration.rst) and [release history](doc/releases.rst).

## Releases

| Release | Commit to build | Make target | Sign-off record | State |
|---|---|---|---|---|
| 2.3 | 322368e | `make signoff-metal` | [runs/signoff-19.rst](runs/signoff-19.rst) | signed off under the release bars (SIGNOFF PASS with `--release`, record compared) |
| 2.2 | cb89e5f | `make signoff` | [runs/signoff-17.rst](runs/signoff-17.rst) | signed off (SIGNOFF PASS) |
| 2.1 | 977e88f | `make signoff` | [runs/signoff-15.rst](runs/signoff-15.rst) | signed off (SIGNOFF PASS) |
| 2.0 | 175d4f6 | `make signoff` | [runs/signoff-13.rst](runs/signoff-13.rst) | signed off (SIGNOFF PASS) |
| 1.1 | 9464865 | `make eco-signoff` | [runs/eco1-03.rst](runs/eco1-03.rst) | signed off (SIGNOFF PASS) |
| 1.0 | 1828ae7 | `make signoff` | [runs/signoff-10.rst](runs/signoff-10.rst) | signed off (SIGNOFF PASS) |

A release is built from its own commit (`git checkout 9464865` in a fresh clone), with its make target run into an
empty build folder, and that commit's README, run records and sign-off configuration describe it. The tags `v1.0` to
`v2.3` name the same commits, but a fresh clone may carry none, so the table is the reference. The commits after
322368e change documents and run records, and the spare check's planted layout, which now makes its own folder.

## Targets

The figures are those of release 2.3 (commit 322368e) and come from its release run signoff-19 unless another run is
named. Release 2.3 is release 2.2's layout with a metal-only change, so the figures that the change cannot move are
release 2.2's, and run signoff-19 measured them again.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock `clk` at SS | 1.176 ns | sign-off setup 64.0 ps at SS, hold 6.1 ps at FF, 42 of 42 items; flow setup +46.3 ps, hold +11.8 ps | signoff-19 |
| Sustained inbound rate | 1.0 a cycle | 1.000 over 80,000 cycles; 40 of 40 seeds on the RTL, with and without writebacks | signoff-19, seeds-03, verify-01 |
| I/O stack held back at its limit | never (goal) | 0 cycles; deepest general queue 13 against 27 | signoff-19 |
| Sustained snoop rate | 0.5 a cycle | 0.500 | signoff-19 |
| Snoop answer without recall or contention | 6 cycles | held in every run (bench check) | bench |
| Clock insertion on `clk`, macros included | 350 ps | 329.1 ps (release 2.2: 328.6 ps) | signoff-19 |
| Clock skew on `clk`, macros included | 80 ps (the change's target: 60 ps) | 57.3 ps (release 2.2: 73.5 ps) | signoff-19, metal-01 |
| Utilization | 54% | 52.91% in the frozen outline, spare cells included (own check and sign-off goal: at most 54.0%) | signoff-19 |
| SLVT share | 25% | 0% | signoff-19 |
| Flip-flops behind clock gates | 90% | 99.9%, spare flip-flops counted apart | signoff-19 |
| Idle standard-cell power | 15% of full load | 9.2% (1.29 of 14.00 mW; estimate) | signoff-19 |
| Quarter-load standard-cell power | 40% of full load | 36.9% (5.17 of 14.00 mW; estimate) | signoff-19 |
| SRAM enables | none at idle, none without an access | none found | signoff-19 |
| BIST on the final netlist | all ten SRAMs pass | passes; a stuck bit in a tag SRAM model fails it | signoff-19 |
| Static IR drop | 2.4% at full load (3% at 1.25 times) | 1.58% on VSS, 1.23% on VDD at 66.8 mW, fed at the bumps' 198 feed points; estimate | signoff-19 |
| Clock-domain crossings | every crossing by a listed scheme | 11 of 11 items | signoff-19 |
| DRC | no class beyond a stock block's | no marker in 30 draws, which covered 285 of the 378 windows and 89 of the 94 that the change touched; 93 never drawn | signoff-19, drc-draws-04 |
| LVS, routing, antenna | clean | pass, pass, not applicable (the kit has no antenna rules) | signoff-19 |
| Taps | every cell within 30 um along both wells | 24.9 um at most | signoff-19 |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 (default draw); seed 2: 29 of 30, 17 of 20; seed 3: 25 of 30, 19 of 20 | signoff-19, verify-01 |
| Line and branch coverage | 90% | 99.2%, 98.7% | signoff-19 |
| Hand-off models | agree with flat timing within 5 ps | within 2.3 ps in every port group of both modes, SS, TT and FF | signoff-19 |
| Spare cells | a group within a stated distance of every region | 50 groups of 17 cells, 850 in all, 88.9 um2, none used; every row place within 29.8 um of an unused spare of each kind (stated: 32 um) | signoff-19 |
| Cells | 48,000 planned, 96,000 ceiling | 70,933 synthesized standard cells | signoff-19 |
| Die area (frozen outline) | 35,868 to 35,869 um2 | 35,868.5 um2 | signoff-19 |

Power is standard-cell power at TT from the bench's runs on the final netlist. It, the static drop and every path
that touches an SRAM rest on typical-only SRAM views, so they are estimates. The run records are in [runs/](runs/),
with the table of runs in [runs/runs.csv](runs/runs.csv).

## Open items

Release 2.3 is signed off under the release bars, with these items open (release history, sections Release 2.3 and
Release 2.0):
- Five of the 94 DRC windows that the change touched were not drawn in the 30 draws that the change allows, and 93 of
  the 378 windows have never been drawn on this layout (review row R2.3-3, run drc-draws-04).
- The mutant draw with seed 3 catches 25 of 30, one short of the 85% bar. Its survivors, and mutants 1, 4 and 25 of
  the default draw, are argued equivalent or of free order in the bench notes, not proved (review row R2.3-9).
- No fix has used a spare cell yet; a spare buffer was tried in a macro clock feed and was too slow (run metal-01).
  The tree stage of a new layout would also have to judge macro feeds by the hold of the gated branches below them
  (review row R2.3-11).
- Two home requests at the picker at once are judged exactly in 18 of 256,096 meetings over 40 seeds, and in none of
  the twelve runs (review row R2.3-8). The full-load run without writebacks shows margin, not a bound (row R2.3-6).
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
| `make signoff` | every stage to GDS and views, the sign-off command, then the own checks (`checks`, `checks-bad`, `check-floorplan`, `check-floorplan-bad`, `output-timing`, `output-timing-bad`); fails when any of them fails |
| `make sources`, `make final-picture` | the bumps' feed points of the final layout, written into the sign-off configuration, and the layout picture above |
| `make unit-cells`, `make area-report`, `make unit-slack` | synthesis with the units kept apart for each unit's cell count, the final layout's standard-cell area by cause (runs area-01 and area-02), and the worst setup at SS and hold at FF of each unit's endpoints on the last sign-off run's extraction |
| `make workload-seeds` | the full-load run over 40 seeds with the dispatch probe, which counts the dispatch holds by cause (`build/seeds/`, outside CI) |
| `make no-writeback-seeds`, `make picker-seeds` | the full-load run without writebacks over 40 seeds, and the home picker meetings of the full-load run over the same seeds (run verify-01) |
| `make signoff-metal` | release 2.3: release 2.2's layout from its own sources, the metal-only change on it (`build/final_metal/`), its views, the sign-off command with `signoff/iodc_metal.toml`, and the own checks with the 60 ps skew target |
| `make metal-layout`, `make metal-TARGET` | the change's routed database only, and any other target (such as `metal-checks`) on the change |
| `make feed-trials`, `make metal-trial TRIAL=... TRIAL_FEEDS=...` | macro clock feeds tried on release 2.2's database with estimates, and routed with hold at FF (run metal-01) |
| `make metal-drc-draw SEED=N`, `make metal-drc-windows` | a seeded draw of the DRC deck alone on the change, and the windows that the draws and the change cover (run drc-draws-04) |

`.ci/run` runs the sign-off command's source checks (lock, design, bench, coverage, mutants) on four cores beside
the flow through placement, then equivalence, the early sign-off on the placed DEF and the floorplan checks, then
the routed layout, its equivalence and the spare and scan chain checks, then release 2.3's change with its skew
and spare checks, all with their planted faults. It took 17 min 32 s from a fresh clone with an empty HOME and a bare
environment (run ci-15).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL of releases 2.0 to 2.3, one module per file, frozen at commit 83c4d1d |
| `tb/` | the testbench, its neighbour models and reference model; `tb/macros/` the SRAM models |
| `model/` | the Murphi protocol and pipeline models, and the search for the request slot's bound |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | the layout stages and their settings |
| `scripts/` | the project's own checks |
| `tests/` | `tests/cases/` the planted faults of the own checks |
| `tools/` | everything that names the tools: make includes, synthesis script, versions |
| `signoff/` | the sign-off configurations of release 2.2's layout (`iodc.toml`) and of release 2.3's change (`iodc_metal.toml`), their shared part, the locked limits and the pending list |
| `runs/` | the table of runs, run records, layout pictures and report excerpts |
| `doc/` | specification, interface, review table, integration notes, release history |
| `.ci/` | the continuous integration script |

# Kermesite-IODC

Kermesite-IODC is the I/O directory cache of one I/O stack of a multi-socket server CPU. It sits between the stack's
PCIe root ports and its mesh stop, keeps the address and state of every line that inbound DMA holds in ownership
while the line's home is the other socket, answers the home's snoops for those lines, and recalls a line from the
I/O stack when a snoop or a full directory set needs it. Line data never enters the block.

It is one flat ASAP7 block at 850 MHz: four address-interleaved tag banks of 256 sets by 4 ways, each with a 256x128
tag SRAM and a 256x32 state SRAM, a transaction table with full-address match, a 64-entry inbound queue in two 64x64
register files, credit-based snoop and home channels, an APB register port and a March C- BIST for all ten SRAMs.

![routed layout of release 2.6, with a white circle round each spare cell group](runs/iodc_final.png)

Documents: the [specification](doc/spec.rst), [interface](doc/interface.rst), [design review](doc/design_review.rst),
[integration notes](doc/integration.rst) and [release history](doc/releases.rst).

## Releases

| Release | Commit to build | Make target | Sign-off record | State |
|---|---|---|---|---|
| 2.6 | see below | `make signoff` | [runs/signoff-28.rst](runs/signoff-28.rst) | not signed off: the sign-off command passes (SIGNOFF PASS with `--record`); no release run yet; one own target open (below) |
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
`v2.5` name the same commits, but a fresh clone may carry none, so the table is the reference. Release 2.6 is built
from the commit that carries this README (its RTL and flow are those of commit 723a3a6, its bench that of commit
932a727). Release 2.3's metal-only change (`flow/metal.tcl` and its trial scripts) is not needed on later layouts;
it stays in the tree and runs with the make targets of commit 322368e. The parked-request trial
(`trials/parked-requests`) is now in the RTL and its patch runs at commit 5e4c7ce; the completion-queue trial
(`trials/completion-queue`, run area-06) runs at commit 9235232. Both stay outside the build and CI.

## Targets

The figures are those of release 2.6 and come from its sign-off runs signoff-27 and signoff-28 (the same layout,
the same figures) and the own checks on that layout unless another run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock `clk` at SS | 1.176 ns | sign-off setup 87.6 ps at SS, hold 9.4 ps at FF, 42 of 42 items; flow setup +69.3 ps, hold +8.8 ps | signoff-27, area-06 |
| Sustained inbound rate | 1.0 a cycle | 1.000 over 80,000 cycles in the full-load run; 40 of 40 seeds on release 2.4, not run again since | signoff-27, seeds-04 |
| Full rate with every request a miss | 1.0 a cycle, never held | RdCur alone: held in 40 of 40 seeds of 40,000 cycles, 24 of 24 of 400,000 and 4 of 4 at a depth of 64. **Open** with writebacks: 33 of 40 and 1 of 16 hold it, the others lose 1 to 7 cycles | seeds-07 |
| I/O stack held back at its limit | never (goal) | 0 cycles in the full-load run; deepest general queue 6 against 27 | signoff-27 |
| Sustained snoop rate | 0.5 a cycle | 0.500 | signoff-27 |
| Snoop answer without recall or contention | 6 cycles | held in every run (bench check) | bench |
| Clock insertion on `clk`, macros included | 350 ps | 320.0 ps | own check, area-06 layout |
| Clock skew on `clk`, macros included | 80 ps | 65.4 ps | own check, area-06 layout |
| Utilization | 54% | 53.77% in the frozen outline, spare cells included (own check and sign-off goal: at most 54.0%) | area-06 |
| SLVT share | 25% | 0% | signoff-27 |
| Flip-flops behind clock gates | 90% | 99.9%, spare flip-flops counted apart | signoff-27 |
| Idle standard-cell power | 15% of full load | 10.1% (estimate) | own check, area-06 layout |
| Quarter-load standard-cell power | 40% of full load | 37.6% (estimate) | own check, area-06 layout |
| SRAM enables | none at idle, none without an access | none found | own checks, area-06 layout |
| BIST on the final netlist | all ten SRAMs pass | passes; a stuck bit in a tag SRAM model fails it | own checks, area-06 layout |
| Static IR drop | 2.4% at full load (3% at 1.25 times) | 1.59% worst rail at 66.49 mW, fed at the bumps' 198 feed points; estimate | signoff-27 |
| Clock-domain crossings | every crossing by a listed scheme | 11 of 11 items, the reset selects kept as kit cells | signoff-27 |
| DRC | no class beyond a stock block's | no marker in the default draw | signoff-27 |
| LVS, routing, antenna | clean | pass, pass, not applicable (the kit has no antenna rules) | signoff-27 |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 (default draw); seeds 2 and 3 were drawn on release 2.4 only (29 and 21 of 30) | signoff-27, mutants-03 |
| Line and branch coverage | 90% | 99.5%, 98.9% | signoff-27 |
| Hand-off models | agree with flat timing within 5 ps | within 5 ps in every port group of both modes at SS, TT and FF (`make output-timing` passes) | own check, area-06 layout |
| Spare cells | a group within a stated distance of every region | 50 groups of 17 cells, 850 in all, 88.9 um2, none used; every row place within 30.1 um of a group (stated: 32 um) | signoff-27 |
| Cells | 48,000 planned, 96,000 ceiling | 72,964 synthesized standard cells | signoff-27 |
| Die area (frozen outline) | 35,868 to 35,869 um2 | 35,868.5 um2 | signoff-27 |

Power is standard-cell power at TT from the bench's runs on the final netlist. It, the static drop and every path
that touches an SRAM rest on typical-only SRAM views, so they are estimates. The run records are in [runs/](runs/),
with the table of runs in [runs/runs.csv](runs/runs.csv).

## Open items

Release 2.6 is not signed off. One own target stands in `signoff/pending`, the full rate in the mixed all-miss load
(review row R2.6-2): with a writeback answering every eviction, 33 of 40 seeds of 40,000 cycles and 1 of 16 of
400,000 hold the rate (run seeds-07). About 28 decided completions wait for the completion port, about 11 of them in
main entries, so the pool is full in about 38% of the cycles and a writeback then finds no entry. A completion queue
of 16 beats that recall beats pass held the load in every seed run but needs 245 um2 of synthesized area that the
frozen outline does not have (`trials/completion-queue`, run area-06).

Sign-off run signoff-28 gave SIGNOFF PASS with `--record` on this layout and the bench of commit 932a727, and wrote
release 2.6's record; the release run with `--release` was not made. `.ci/run` passed 10 of 10 steps from a fresh
clone of commit da0454e with an empty HOME.
The own checks (`checks`, `checks-bad`, `check-floorplan`, `check-floorplan-bad`, `output-timing`,
`output-timing-bad`) passed on the layout of run area-06; `all-miss-seeds` fails in its mixed sets only.

A test-mode `presetn` pulse that holds no rising `pclk` edge can leave the next APB access unended (review row
R2.6-6). The bench's twelve runs took 49.8 s in Verilator on a loaded machine with the parked-request cases; the
time they add alone was not measured (runs verify-04 and verify-05). The pipeline model does not hold parked
requests.

Also open, from earlier releases:
- The mutant draws with seeds 2 and 3 were not run on releases 2.5 and 2.6. On release 2.4 seed 3 caught 21 of 30, below the
  85% bar, and its nine survivors have no better test yet (review row R2.3-9, run mutants-03).
- The DRC deck was drawn once on release 2.6's layout (the default draw); release 2.3's extra draws covered its own
  layout only (review row R2.3-3).
- No fix has used a spare cell yet. The tree stage still chooses macro clock feeds on arrival alone (review row
  R2.3-11); skew is 65.4 ps of the 80 ps limit.
- Two home requests at the picker at once are judged exactly only rarely (review row R2.3-8).
- The invariant probe (`scripts/invariant_probe.sv`) names release 2.2's kept entries and was not run on releases
  2.4 to 2.6.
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
| `rtl/` | the RTL of release 2.6, one module per file |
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

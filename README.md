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

The figures below come from the layout runs of commit adea97d (RTL and flow as committed there;
later commits change documents, records and the bench only), and from the bench at this commit. The
design is **not signed off**: the sign-off command's verdict is FAIL on its last whole run
([runs/signoff-01.rst](runs/signoff-01.rst)), and every miss stands in [signoff/pending](signoff/pending).
RTL freeze has not been declared.

Closed:
- specification, interface, review table and integration notes (`doc/`);
- Murphi message and pipeline models, passing, with probes that show each rule is needed (`make model`);
- full RTL at `TABLE_DEPTH` 32 (62,000 synthesized cells, against 48,000 planned), and a self-checking
  bench of twelve runs that passes in Verilator and the four-state simulator, with line and branch
  coverage and the mutant bars passing (26 of 30, and 19 of 20 in control logic);
- constraints by mode, synthesis, floorplan, power grid, scan, placement, clock tree, routing, ECO, GDS
  and hand-off views, each a scripted stage (`make final`);
- own checks of clock insertion and skew, gating share, SLVT share, utilization, power ratios, SRAM
  enables, scan shift through nine chains and the four-state reset, each shown failing on a bad case.

Open (each in `signoff/pending`):
- crossings: the raw resets reach clock-gate enables through the reset synchronizers' asynchronous set;
- DRC: 309 markers on the power grid's M5 to M8 via stacks;
- record: no clean whole run recorded yet.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock `clk` at SS | 1.176 ns | setup +33.5 ps, hold +9.5 ps at FF (flow, extracted); sign-off slack 42 of 42 items | final-02, signoff-01 |
| Sustained inbound rate | 1.0 a cycle | 1.000 | bench `workload` |
| Sustained snoop rate | 0.5 a cycle | 0.500 | bench `workload` |
| Snoop answer without recall or contention | 6 cycles | held in every run (bench assertion) | bench |
| Clock insertion on `clk`, macros included | 350 ps | 334.0 ps | final-02 |
| Clock skew on `clk`, macros included | 80 ps | 73.9 ps | final-02 |
| Utilization | 54% | 54.1% (core 264.60 x 132.30 um) | final-02 |
| SLVT share | 25% | 0% | final-02 |
| Flip-flops behind clock gates | 90% | 99.9% | final-02 |
| Idle standard-cell power | 15% of full load | 9.8% | final-02 |
| Quarter-load standard-cell power | 40% of full load | 38.3% | final-02 |
| SRAM enables | none at idle, none without an access | none found | final-02 |
| Static IR drop | 2.4% at full load (3% at 1.25 times) | 1.75% (12.2 mV) at 67.5 mW, estimate | signoff-02 |
| DRC | no class beyond a stock block's | 309 markers in two classes | signoff-01 |
| LVS, routing, antenna | clean | pass, pass, not applicable (the kit has no antenna rules) | signoff-01 |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20 | CI source checks |
| Cells | 48,000 planned, 96,000 ceiling | 61,973 synthesized | final-02 |

Power figures are standard-cell power at TT from the bench's runs on the final netlist; they and every
path that touches an SRAM rest on typical-only SRAM views, so they are estimates. The run records are in
[runs/](runs/), with the table of runs in [runs/runs.csv](runs/runs.csv).

## Building

The project needs the installed sign-off command `signoff`, which judges every check, and the synthesis,
layout, simulation and equivalence tools named with their versions in [tools/README.rst](tools/README.rst),
together with OpenROAD, KLayout, Verilator and the ASAP7 kit of OpenROAD-flow-scripts. `make model` also
needs Rumur (Debian package `rumur`).

| Target | What it does |
|---|---|
| `make sim` | the twelve bench runs in the four-state simulator and in Verilator |
| `make model` | the two Murphi models (outside CI, about ten minutes) |
| `make place` | synthesis, floorplan, taps, power grid, scan, placement (`build/flow/`) |
| `make eqcheck-place` | equivalence of the placed netlist with the RTL |
| `make cts route eco final views` | clock tree, routing, ECO, GDS and hand-off views (`build/final/`) |
| `make check-floorplan` | floorplan and scan targets on the placed design |
| `make signoff` | the whole sign-off run |

`.ci/run` runs the source checks of the sign-off command (lock, design, bench, coverage, mutants), the flow
through placement, the equivalence check, the early sign-off on the placed DEF and the floorplan checks.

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

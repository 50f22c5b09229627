run,netlist,stage,worst_setup_ps,tns_ps,worst_hold_ps,overflow_tracks,drc,area_um2,utilization_pct,synth_cells,placed_instances,floorplan_check,early_signoff,equivalence
placed-01,RTL of 05:38 (TABLE_DEPTH 48),placed,65.9,0.0,6.6,39,not run,18657,63.2,64400,79308,fail (utilization),fail (sdc),not run
placed-02,RTL of 05:53 (TABLE_DEPTH 48),placed,58.9,0.0,10.6,6,not run,18565,51.8,64859,77657,pass,partial (all early checks pass),not run
placed-03,RTL of 06:16 (TABLE_DEPTH 32),placed,65.7,0.0,10.0,2,not run,17165,47.9,56675,67535,fail (utilization),not run,not run
placed-04,RTL 6e2e6fe1 (TABLE_DEPTH 32),placed,56.3,0.0,8.6,15,not run,17253,52.2,57021,68314,pass,partial (all early checks pass),equivalent
cts-01,RTL of 05:38 (TABLE_DEPTH 48),clock tree,52.8,0.0,10.0,not run,not run,,,64400,,not run,not run,not run
cts-02,RTL of 05:38 (TABLE_DEPTH 48),clock tree,49.2,0.0,6.0,not run,not run,,,64400,,not run,not run,not run
route-01,RTL of 05:38 (TABLE_DEPTH 48),global route,,,,overflow (142% gcell),not run,,,64400,,not run,not run,not run
route-02,RTL of 06:19 (TABLE_DEPTH 32),routed and ECO,27.6,0.0,10.0,0,0,17901,49.9,57021,,not run,not run,not run
eco-01,RTL of 06:19 (TABLE_DEPTH 32),ECO (both modes),27.7,0.0,9.7,0,0,,,57021,,not run,not run,not run
placed-05,RTL b2e32b4a (TABLE_DEPTH 32),placed,66.6,0.0,9.7,2,not run,17207,52.1,57042,66718,pass,partial (all early checks pass),equivalent
power-01,RTL of 07:13 (TABLE_DEPTH 32),final and checks,42.5,0.0,9.5,0,0,,53.6,55236,,not run,not run,not run
route-03,RTL of 07:13 (TABLE_DEPTH 32),final (clock layers),35.0,0.0,9.5,0,0,,,55236,,not run,not run,not run
final-01,RTL of 08:55 (TABLE_DEPTH 32),final views,45.7,0.0,9.4,0,0,18947,57.4,61963,,not run,not run,not run
signoff-01,RTL ef9cb3f (TABLE_DEPTH 32; pool + 14; bank queues of 8),whole sign-off,56.0,0.0,8.8,0,309 (sign-off DRC),18947,57.4,61953,,pass,,equivalent (sign-off equiv and rtl)
final-02,RTL adea97d (outline from routed area),final views and own checks,33.5,0.0,9.5,0,0,18938,54.1,61917,,pass,,not run
signoff-02,RTL adea97d (layout of final-02),sign-off power and drop,,,,,,,,61917,,,,
final-03,RTL 18fdfa3 (plain last stage in the reset synchronizers; grid with M7 straps),final views and own checks,31.7,0.0,10.0,0,0,18891,54.0,62378,,pass,,equivalent
signoff-03,RTL 18fdfa3 (layout of final-03),whole sign-off,42.6,0.0,9.4,0,0 (sign-off DRC; IR 2.75% failed),18891,54.0,62378,,pass,,equivalent (sign-off equiv and rtl)
final-04,RTL 18fdfa3 (grid with own straps over the macros),final views and own checks,47.3,0.0,10.0,0,0,18865,53.9,62378,,pass,partial (all early checks pass),equivalent
signoff-04,RTL 18fdfa3 (layout of final-04),whole sign-off,54.4,0.0,8.3,0,0 (sign-off DRC in three draws),18865,53.9,62378,,pass,,equivalent (sign-off equiv and rtl)
signoff-05,RTL 18fdfa3 (layout of final-04),whole sign-off with --record,54.4,0.0,8.3,0,0 (sign-off DRC),18865,53.9,62378,,pass,,equivalent (sign-off equiv and rtl)
signoff-06,RTL 18fdfa3 (layout of final-04; bench 221123b),whole sign-off: SIGNOFF PASS,54.4,0.0,8.3,0,0 (sign-off DRC),18865,53.9,62378,,pass,,equivalent (sign-off equiv and rtl)
units-01,RTL 18fdfa3 (TABLE_DEPTH 32; units kept apart),synthesis for unit counts,,,,,,,,64550,,,,
signoff-07,RTL 18fdfa3 (make signoff from a fresh clone of 2fe15f5; outline goal in),make signoff: SIGNOFF PASS and own checks,54.4,0.0,8.3,0,0 (sign-off DRC),18865,53.9,62378,,pass,,equivalent (sign-off equiv and rtl)
ci-01,RTL 18fdfa3 (CI of 1aa276b from a fresh clone),CI: source checks beside the flow through placement,,,,,,,,62378,,pass,pass,equivalent
ci-02,RTL 18fdfa3 (CI of 8e03a43 from a fresh clone; bench with the response order and latency checks),CI: source checks beside the flow through placement,,,,,,,,62378,,pass,pass,equivalent
signoff-08,RTL 18fdfa3 (make signoff from a fresh clone of 8e03a43; outline goal; bench with response order and latency checks),make signoff: SIGNOFF PASS and own checks,54.4,0.0,8.3,0,0 (sign-off DRC),18865,53.9,62378,,pass,,equivalent (sign-off equiv and rtl)
drc-draws,RTL 18fdfa3 (layout of final-04),sign-off DRC in eight draws (default and seeds 11 to 17),,,,,0 (sign-off DRC),,,,,,,
ci-03,RTL 18fdfa3 (CI of bcf4469 from a fresh clone; bench with the request latency checks),CI: source checks beside the flow through placement,,,,,,,,62378,,pass,pass,equivalent
signoff-09,RTL 18fdfa3 (make signoff from a fresh clone of bbb7f2a; outline goal; bench with the response order and every fixed latency checked),make signoff: SIGNOFF PASS and own checks (closing run),54.4,0.0,8.3,0,0 (sign-off DRC),18865,53.9,62378,,pass,,equivalent (sign-off equiv and rtl)
views-01,RTL 18fdfa3 (layout of signoff-09),timing models from the DEF and SPEF; port timing against the budgets,,,,,,,,,,,,
signoff-10,RTL 18fdfa3 (make signoff from a fresh clone of b0fc4e1; release 1.0),make signoff: SIGNOFF PASS and own checks with BIST and hand-off views (release run),54.4,0.0,8.3,0,0 (sign-off DRC),18865,53.9,62378,,pass,,equivalent (sign-off equiv and rtl)
ci-04,RTL 18fdfa3 (CI of c2b6989 from a fresh clone; the release but for this record),CI: source checks beside the flow through placement,,,,,,,,62378,,pass,pass,equivalent
views-02,RTL 18fdfa3 (layout of signoff-10; release 1.0),the models' outputs beside flat timing term by term; models with sign-off's edges; earliest clock to output at FF,,,,,,,,,,,,
ci-05,RTL 18fdfa3 (CI of faaeae7 from a fresh clone; configuration split for ECO 1),CI: source checks beside the flow through placement,,,,,,,,62378,,pass,pass,equivalent
signoff-11,RTL 18fdfa3 (make signoff from a fresh clone of 2c25974; release 1.0 beside ECO 1),make signoff: SIGNOFF PASS and own checks,54.4,0.0,8.3,0,0 (sign-off DRC),18865,53.9,62378,,pass,,equivalent (sign-off equiv and rtl)
eco1-01,RTL 18fdfa3 with eco/snoop_slot_rtl.patch (ECO 1 on the routed database of release 1.0; layout of d4fb3f8),ECO to GDS; ECO sign-off: SIGNOFF FAIL on one goal (inbound 0.9994 a cycle) and own checks,57.0,0.0,6.4,0,0 (sign-off DRC),18902,54.0,62678,,pass,,equivalent (sign-off equiv and rtl; equivalence checker)
ci-06,RTL 18fdfa3 (CI of cd10f35 from a fresh clone; ECO 1 in place),CI: source checks beside the flow through placement,,,,,,,,62378,,pass,pass,equivalent
seeds-01,RTL 18fdfa3 and its ECO 1 first form under the ECO bench (commit 8d95266),full-load run over 40 seeds with the dispatch probe: release 24 and first form 29 of 40 at 1.0,,,,,,,,,,,,
eco1-02,RTL 18fdfa3 with both ECO 1 patches (ECO on the routed database of release 1.0; layout of eb55e56),ECO to GDS; ECO sign-off with --record: every check passed but goals on the stale pending row,34.4,0.0,7.2,0,0 (sign-off DRC),18900,54.0,62668,,,,equivalent (sign-off equiv and rtl; equivalence checker)
seeds-02,RTL 18fdfa3 and ECO 1 with one kept entry under the ECO bench (commit eb55e56),full-load run over 40 seeds with the dispatch probe: release 24 and ECO 1 40 of 40 at 1.0,,,,,,,,,,,,
eco1-03,RTL 18fdfa3 with both ECO 1 patches (make eco-signoff from a fresh clone: built at eb55e56; signed off at eaa9354),ECO sign-off: SIGNOFF PASS and every own check with its planted fault,34.4,0.0,7.2,0,0 (sign-off DRC),18900,54.0,62668,,pass,,equivalent (sign-off equiv and rtl; equivalence checker)
ci-07,RTL 18fdfa3 (CI of 100048b from a fresh clone; both ECO 1 patches in place),CI: source checks beside the flow through placement,,,,,,,,62378,,pass,pass,equivalent
signoff-12,RTL 18fdfa3 (make signoff at 100048b in the clone of eco1-03; release 1.0 beside release 1.1),make signoff: SIGNOFF PASS and own checks,54.4,0.0,8.3,0,0 (sign-off DRC),18865,53.9,62378,,pass,,equivalent (sign-off equiv and rtl)
trial-r20-1,RTL c9f10a4 (release 2.0 first form; working build),placed to final and sign-off groups size to slack: all passed; own checks passed,54.4,0.0,10.0,0,,18997,56.7,69952,,pass,,equivalent (sign-off equiv and rtl)
trial-r20-2,RTL 83c4d1d (release 2.0 with the order rule; working build; bench of c2a2892),final; whole sign-off with --record: SIGNOFF PASS (28 passed),39.0,0.0,8.4,0,0 (sign-off DRC),19054,56.8,70179,,,,equivalent (sign-off equiv and rtl)
views-04,RTL 83c4d1d (layout of release 2.0),make output-timing: every group within 2.4 ps of flat timing; planted fault caught,,,,,,,,,,,,
seeds-03,RTL 83c4d1d with the bench of 8e7562a,full-load run over 80000 cycles and 40 seeds with the dispatch probe: 40 of 40 at 1.0; no held cycle; deepest general queue 7 to 18,,,,,,,,,,,,
units-02,RTL 83c4d1d,synthesis with the units kept apart: 70441 cells (units-01: 64560),,,,,,,,70441,,,,
ci-08,RTL 83c4d1d (CI of 7f65ce0 from a fresh clone),CI: source checks beside the flow through placement,,,,,,,,70179,,pass,pass,equivalent
ci-09,RTL 83c4d1d (CI of 3c9f7d2 from a fresh clone),CI: source checks beside the flow through placement; mutants 27 of 30 and 20 of 20,,,,,,,,70179,,pass,pass,equivalent
signoff-13,RTL 83c4d1d (make signoff in a fresh clone: built at 8e7562a; signed off at 175d4f6),make signoff: SIGNOFF PASS (28 passed) and every own check with its planted fault,39.0,0.0,8.4,0,0 (sign-off DRC),19054,56.8,70179,83195,pass,,equivalent (sign-off equiv and rtl)
ci-10,RTL 83c4d1d (CI of f90ffc0 from a fresh clone),CI: source checks beside the flow through placement,,,,,,,,70179,,pass,pass,equivalent
area-01,RTL 83c4d1d (release 2.0 layout of trial-r20-2),area split by cause of the final layout,30.3,0.0,9.0,0,0,19898,56.8,70179,83195,,,
area-02-E1,RTL 83c4d1d,final database: placement keeps none of its timing-driven repair,28.2,0.0,9.0,0,0,19934,56.94,70179,82110,,,
area-02-E2,RTL 83c4d1d,final database: E1 and hold repair with delay cells,51.1,0.0,9.0,0,0,19847,56.69,70179,82265,,,
area-02-E3,RTL 83c4d1d,final database: E1 with taps every 50 um and BUFx6f leaf buffers,37.7,0.0,9.7,0,0,19751,56.42,70179,81635,,,
area-02-E4,RTL 83c4d1d,final database: delay cells and chains re-stitched by leaf net,44.4,0.0,12.3,0,0,19619,56.04,70179,79846,,,
area-02-E5,RTL 83c4d1d,final database: E4 with taps every 50 um and BUFx6f leaf buffers,28.1,0.0,11.9,0,0,19409,55.44,70179,79623,,,
area-02-E6,RTL 83c4d1d,final database: E5 with slack spent on area,45.1,0.0,11.8,0,0,19420,55.47,70179,80338,,,
area-02-E7,RTL 83c4d1d,final database: E5 without end cells and with BUFx4f leaf buffers,48.3,0.0,9.4,0,0,19410,55.45,70179,80662,,,
area-02-E8,RTL 83c4d1d,final database: E5 at placement density 0.75,32.5,0.0,10.2,0,0,19421,55.48,70179,79478,,,
area-02-E9,RTL 83c4d1d,final database: E7 with synthesis S6 (xp cells and high effort),68.9,0.0,7.7,0,0,18401,52.57,70933,84302,,,
area-02-E10,RTL 83c4d1d,final database: E9 with BUFx6f leaf buffers,68.5,0.0,10.6,0,0,18371,52.48,70933,83700,,,
area-02-E11,RTL 83c4d1d,final database: E10 with taps every 25 um (release 2.1 settings),60.7,0.0,8.3,0,0,18406,52.58,70933,83261,,,
area-02-S,RTL 83c4d1d,synthesis trials S1 to S7 (S6: xp cells freed and high effort: 8661.9 um2 of standard cells),,,,,,,,70933,,,,
signoff-14,RTL 83c4d1d (flow of efa6367; layout of trial E11),whole sign-off with --record: SIGNOFF FAIL (equiv; rtl; gatesim; power; ir): the chain re-stitch moved a logic inverter,60.7,0.0,8.3,0,0 (sign-off DRC),18406,52.6,70933,83261,,,not equivalent (sign-off equiv: 42 registers)
signoff-15-build,RTL 83c4d1d (working build of cf24f08),whole sign-off with --record: SIGNOFF PASS (28 passed) and every own check with its planted fault,62.1,0.0,9.5,0,0 (sign-off DRC),18421,52.62,70933,83740,pass,,equivalent (sign-off equiv and rtl)
signoff-15,RTL 83c4d1d (make signoff in a fresh clone of 977e88f beside the locked files),make signoff: SIGNOFF PASS (29 passed; lock compared) and every own check with its planted fault,62.1,0.0,9.5,0,0 (sign-off DRC),18421,52.62,70933,83740,pass,,equivalent (sign-off equiv and rtl)
ci-11,RTL 83c4d1d (CI of 2f7698a from a fresh clone with an empty HOME),CI: source checks beside the flow through placement; 8 min 53 s,,,,,,,,70933,,pass,pass,equivalent
signoff-16-build,RTL 83c4d1d (working build; the DEF of signoff-16; spare flip-flops on the clock tree),whole sign-off: SIGNOFF PASS (29 passed),46.9,0.0,9.9,0,0 (sign-off DRC),18486,52.81,70933,84229,pass,,equivalent (sign-off equiv and rtl)
signoff-16,RTL 83c4d1d (make signoff in a fresh clone of 6c64d25 beside the locked files; spare flip-flops on the clock tree),make signoff: SIGNOFF PASS (28 passed; lock compared) and every own check; not released: idle power 1.70 mW,46.9,0.0,9.9,0,0 (sign-off DRC),18486,52.81,70933,84229,pass,,equivalent (sign-off equiv and rtl)
drc-draws-02,layout of signoff-16,sign-off DRC alone with seeds 1 to 4: 3 of 3 items passed in each; 190 of 378 windows drawn over five draws,,,,,0 in judged rules,,,,,,,
views-05,release 2.1 layout (working build) and release 2.2 layout,shift-mode models against flat timing: scan_en 5.1 ps optimistic at SS on release 2.1's layout; within 2.5 ps on release 2.2's,,,,,,,,,,,,
signoff-17,RTL 83c4d1d (make signoff in a fresh clone of cb89e5f beside the locked files),make signoff: SIGNOFF PASS (28 passed; lock compared; record written) and every own check with its planted fault,64.0,0.0,6.1,0,0 (sign-off DRC),18521,52.91,70933,84635,pass,,equivalent (sign-off equiv and rtl)
drc-draws-03,layout of signoff-17 (working build of cb89e5f),sign-off DRC alone with seeds 1 to 4: 3 of 3 items passed in each; 190 of 378 windows drawn over five draws,,,,,0 in judged rules,,,,,,,
ci-12,RTL 83c4d1d (CI of 6387bf4 from a fresh clone with an empty HOME and a bare environment),CI: source checks beside the flow through placement; routed layout with equivalence; spare and scan checks; 17 min 36 s,,,,,,,,70933,,pass,pass,equivalent
verify-01,RTL 83c4d1d (release 2.2) under the bench of this record,bench: no_writeback 40 of 40 seeds at 1.0 with no held cycle (queue 6 in the window); request slot cases exact; 256096 home picker meetings over 40 workload seeds with 18 judged; mutant draws: seed 2 29 of 30 and 17 of 20; seed 3 25 of 30 (below 26) and 19 of 20,,,,,,,,,,,,
metal-01,RTL 83c4d1d (release 2.2's routed database with T3's and S3's clock feeds moved; trials routed with hold at FF),metal-only change routed: 0 router violations; skew 57.3 ps and insertion 329.1 ps at SS; 82 nets rerouted; no cell added or moved,46.3,0.0,11.8,0,0 (router),18521,52.91,70933,84635,,,
signoff-18,RTL 83c4d1d (working run of release 2.3 in the working build of 131b493),make signoff-metal: SIGNOFF PASS (29 passed; record written) and every own check with its planted fault,64.0,0.0,6.1,0,0 (sign-off DRC),18521,52.91,70933,84635,pass,,equivalent (sign-off equiv and rtl)
drc-draws-04,layout of signoff-18 (DEF MD5 37e78140),sign-off DRC alone: default and seeds 1 to 29 each 3 of 3 items passed; 285 of 378 windows and 89 of the 94 changed windows drawn,,,,,0 in judged rules,,,,,,,
ci-14,RTL 83c4d1d (CI of 82fd4bd from a fresh clone with an empty HOME and a bare environment),CI: 10 steps passed; spares and metal-checks failed because the spare check's planted layout wrote into a folder that did not exist yet (fixed); 18 min 18 s,,,,,,,,70933,,pass,pass,equivalent
signoff-19,RTL 83c4d1d (release 2.3: make signoff-metal with --release in a fresh clone of 322368e beside the locked files),make signoff-metal: SIGNOFF PASS under the release bars (30 passed; record compared; frozen base layers kept) and every own check with its planted fault; 70 min,64.0,0.0,6.1,0,0 (sign-off DRC),18521,52.91,70933,84635,pass,,equivalent (sign-off equiv and rtl)
ci-15,RTL 83c4d1d (CI of d448bdf from a fresh clone with an empty HOME and a bare environment),CI: source checks beside the flow through placement; routed layout with equivalence; spare and scan checks; release 2.3's change with its skew and spare checks; 12 of 12 steps; 17 min 32 s,,,,,,,,70933,,pass,pass,equivalent
area-03,RTL of release 2.4 (trials of pool size and bank queue depth),final database of each trial: pool + 22 with bank queues of 6 and the x1p5 sizes taken (53.74%); + 22 with 8 at 55.08%,42.5,0.0,7.2,0,0 (router),18813,53.74,72858,88318,,,
verify-02,RTL 83c4d1d (release 2.3) and release 2.4's RTL under the bench of commit 4ccb66c,bench: untracked pairs hang on release 2.3 and pass after; reset sweeps fail 8 of 40 (rst_n) and 12 of 120 (presetn) points on release 2.3 and none after; all_miss 0.9960 to 0.9967 on release 2.3,,,,,,,,,,,
signoff-20,RTL of release 2.4 (working build of e25da37),make signoff with --record: SIGNOFF PASS (28 passed; record written); own checks pass but output-timing (scan_en in shift 9.1 ps optimistic at SS),54.9,0.0,6.1,0,0 (sign-off DRC),18813,53.74,72858,88318,pass,,equivalent (sign-off equiv and rtl)
seeds-04,RTL of release 2.4 (tree of commit 4ccb66c),workload 40 of 40 seeds at 1.0 (general queue 3 to 17); all_miss 30 of 40 (worst 0.99995); all_miss RdCur alone 39 of 40 (worst 0.9998),,,,,,,,,,,
signoff-21,RTL of release 2.4 (make signoff with --release in a fresh clone of a940e8f beside the locked files),make signoff: SIGNOFF PASS under the release bars (29 passed; record compared); own checks pass but output-timing (scan_en in shift) and all-miss-seeds (10 of 40 seeds); 82 min,54.9,0.0,6.1,0,0 (sign-off DRC),18813,53.74,72858,88318,pass,,equivalent (sign-off equiv and rtl)
mutants-03,RTL of release 2.4 (tree of 4ccb66c),sign-off mutants with seeds 2 and 3: seed 2 29 of 30 and 18 of 20; seed 3 21 of 30 (below 26) and 19 of 20,,,,,,,,,,,
ci-16,RTL of release 2.4 (CI of 4321b32 from a fresh clone with an empty HOME and a bare environment),CI: source checks beside the flow through placement; routed layout with equivalence; spare and scan checks; 10 of 10 steps; 16 min 9 s (beside the end of run signoff-21),,,,,,,,72858,,pass,pass,equivalent
seeds-05,RTL of release 2.4 and of commit 438688e (release 2.5) with bank queue and pool trials; bench of 51c0d65,all_miss over long windows: RdCur alone 400000 cycles: release 2.4 0 of 6 seeds (12 to 32 held cycles); queues of 7 8 of 8; release 2.5 40 of 40 (40000) and 8 of 8 (400000); mixed: release 2.5 35 of 40 (40000) and 1 of 8 (400000); pool + 24 39 of 40 and 3 of 8; completion port busy in every cycle with about 15 completions waiting,,,,,,,,,,,
area-04,RTL of release 2.4 with smaller bank queue slots (trials A to E; E is commit 438688e),final database of trials A (queues of 8; 54.40%) B (queues of 8; 54.00%) and E (queues of 7; 53.27%),29.4,0.0,8.0,0,0 (router),,53.27,70766,,,,
signoff-22,RTL of commit 438688e (first layout of release 2.5; working build),make signoff with --record and no own checks: SIGNOFF FAIL on crossings (rst_n reached 4531 registers and clock-gate enables through a redundant term of the mapped reset select); 27 passed,,,,,,,53.27,70766,,,,
signoff-23,RTL of commit 94f2df2 (release 2.5 with the kept reset select; working build),make signoff with --record and no own checks; stopped after 23 groups: crossings pass; electrical fails port_buffers (presetn drives its synchronizers and an inverter after the tree stage's repair),,,,0,0 (router),,52.87,68354,,,,
signoff-24,RTL of commit 94f2df2 with the port nets held (working build of b0e2907),signoff run --only electrical and crossings: crossings pass; electrical fails slew at SS on the reset selects' B1 pins (0.362 ns against 0.32) behind test_mode's held net,64.4,0.0,9.1,0,0 (router),,53.02,68354,,,,
signoff-25,RTL of commit 94f2df2 with the flow of 0e3c629 (release 2.5; working build of 689ea8d),make signoff with --record and no own checks: SIGNOFF PASS (28 passed; record written); final DEF MD5 bb9b68f6,59.7,0.0,5.1,0,0 (sign-off DRC),18549,52.99,68344,83100,,,equivalent (sign-off equiv and rtl)
signoff-26,RTL of release 2.5 (fresh clone of 689ea8d beside the locked files; sign-off at b5ebdcf and checks-bad again at 0b0a572),signoff run --release: SIGNOFF PASS under the release bars (29 passed; record compared 30 of 30); own checks pass but all-miss-seeds (mixed load: 35 of 40 and 1 of 8) and a planted fault's script (fixed at 0b0a572 and passed); output timing within 3.9 ps,59.7,0.0,5.1,0,0 (sign-off DRC),18549,52.99,68344,83100,pass,,equivalent (sign-off equiv and rtl)
area-05,RTL of the parked-request trial (trials/parked-requests on commit 336dcdb; working build),final layout with placement repair of test_mode's nets; not adopted,41.9,0.0,7.5,,,,53.86,72593,,,,
verify-03,release 2.5's RTL and two copies with one fault each under the bench of commit 9c8555c,bench: victim tree cases (races) and a response credit pulse as rst_n falls (reset_clk) fail on their faults and pass on release 2.5 in both simulators; sign-off source checks pass (mutants 27 of 30 and 19 of 20),,,,,,,,,,,,
verify-04,release 2.5's RTL and copies with one fault each under the bench of commit b1ac4cc,bench: test mode writes met by presetn (reset_pclk) and illegal state codes in every bank and way (errors) fail on their faults and pass on release 2.5 in both simulators; about 0.18 s added to the twelve runs; sign-off not run,,,,,,,,,,,,
verify-05,release 2.6 RTL (commit 5c2d672) and two copies with one fault each under the bench of this commit,bench: parked burst and parked recall cases (races) fail on their faults and pass in both simulators; added time not measured; sign-off not run,,,,,,,,,,,,
area-06,RTL of commit 723a3a6 (release 2.6) and the completion-queue trials (trials/completion-queue),final layout of release 2.6; trials in synthesis and in the mixed and RdCur all-miss loads over 400000 cycles; no trial fits the outline,69.3,0.0,8.8,,0 (router),11334,53.77,72974,,,,
seeds-07,RTL of commit 723a3a6 (release 2.6),make all-miss-seeds and all-miss-depth64: RdCur 40 of 40 and 24 of 24 and 4 of 4 at depth 64; mixed 33 of 40 and 1 of 16,,,,,,,,,,,,
signoff-27,RTL of commit 723a3a6 on the layout of area-06 (working tree of 9235232; bench merged during the run),signoff run: every check passes but record (compared with release 2.5's); own checks pass but all-miss-seeds (mixed sets),87.6,0.0,9.4,0,0 (sign-off DRC),11257,53.77,72964,,,,equivalent (sign-off equiv and rtl)
signoff-28,RTL of commit 723a3a6 on the layout of area-06 with the bench of commit 932a727,signoff run --record: SIGNOFF PASS (28 passed; record written to runs/signoff.csv); own checks as in signoff-27,87.6,0.0,9.4,0,0 (sign-off DRC),11257,53.77,72964,,,,equivalent (sign-off equiv and rtl)

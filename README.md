# Swale-DOA

Swale-DOA is the single-snapshot matrix-pencil angle estimator of a 4D imaging radar processor. It takes detection records of 40 complex samples from one uniform line of virtual elements over a 128-bit stream on its own clock, makes the 50 by 16 Hankel matrix real by forward-backward averaging and the unitary transform, orthogonalizes it by one-sided Jacobi rotations on two rotation lanes, selects the model order from the singular values and solves the unitary matrix pencil for up to four direction cosines, which leave as 64-bit angle reports. The block is built for ASAP7 at 850 MHz with eight fakeram7_128x64 SRAMs. The design is described in [doc/specification.rst](doc/specification.rst) and its ports in [doc/interface.rst](doc/interface.rst).

![routed layout](runs/pass10.png)

The picture shows run pass10, the routed layout of RTL 65da47b, with the cells coloured by unit: the parameter unit in red, the pencil unit in blue, the lanes in green, the loader in yellow, the FIFO in brown, the sequencer in teal, the store in purple and the egress in pink. The eight banks stand in two columns of four, the lanes, store and sequencer in the channel between them, the front end west and the parameter and pencil units east. Clock-tree, hold and fill cells are left out.

## Status

Run pass10 is the layout of RTL 65da47b, whose pencil unit solves the pencil in one of eight orientations so that four targets near u = +-1, 0 and +-1/2 are reported within the specified bounds (runs/accuracy.rst). Its stages were built from an empty build folder by `make gds views`, the second ECO round three times as it was mended (runs/pass10.rst). `make signoff SIGNOFF_ARGS=--record` on commit 17f684c then found every stage up to date, gave SIGNOFF PASS (28 checks passed), and the project's own scripts all passed: the scan-shift simulation, the four-state runs of the RTL and of the synthesized netlist, the insertion-delay script, the final Vt, utilization and outline check and the IR run at the floorplan (runs/signoff_pass10.rst). Pass10 is therefore signed off by the command and the scripts. Two items of the specification are not met and stand open in [signoff/pending](signoff/pending): the starting utilization is 55.1% against 53%, because the 37,600 um2 die limit does not allow the larger die, and the design is 2.6 times the planned 50,000 instances.

| target (the specification's) | measured | run, commit |
|---|---|---|
| clk_core 850 MHz at SS with OCV | sign-off setup +2.5 ps, TNS 0 | signoff_pass10, 17f684c |
| hold at FF | sign-off +5.0 ps (functional and shift) | signoff_pass10, 17f684c |
| clk_fe 600 MHz, asynchronous | constrained; sign-off crossings finds every crossing synchronized | signoff_pass10, 17f684c |
| shift mode at 100 MHz, 5 ns port budgets | met in sign-off (setup +853.7 ps, hold +5.0 ps at FF); no path from a reset port to an output | signoff_pass10, 17f684c |
| insertion delay at most 350 ps, every corner, registers and SRAM clock pins | flow/clock_latency.sh PASS; latest clk_core pin 316.3 ps at SS, clk_fe 192.6 ps; register spread 52.2 ps; sign-off clock-pin slew 47.3 ps at TT, port register skew at most 29.8 ps | signoff_pass10, 17f684c |
| about 50,000 instances | 131,519 synthesized, 133,232 logic cells routed (open) | signoff_pass10, 17f684c |
| detection at the six-sweep cap within 64,000 cycles | 61,826 by the model at the cap; the bench's stream run measures 52,946 | signoff_pass10, 17f684c |
| sweep of 120 pairs within 10,000 cycles (two lanes) | 9,600 | model.schedule, 332c201 |
| pencil step within 4,000 cycles | 3,983 at d = 4 (model, checked cycle for cycle by the unit bench) | tests/unit/pencil, 65da47b |
| direction cosine of every target at model order up to four | the testbench's directions records within 16, 64 and 512 steps of the true directions (largest 1, 13, 11 and 12), four-target records near u = +-1, 0 and +-1/2 included; accuracy bounds in runs/accuracy.rst | signoff_pass10 bench, 17f684c |
| bank mapping and cycle comparison for four detections at a two-sweep cap | detections 2 to 4 equal to the model (the first is not compared) and all nine reports bit-identical on the RTL and on the routed netlist of pass10 ([doc/bank_map.rst](doc/bank_map.rst)) | make bank-map, pass10 |
| testbench, coverage and mutants | 12 bench runs, 16 items; coverage and mutants pass (27 of 30 and 18 of 20 caught; survivors 7, 12, 21, 93, 96, runs/mutants.rst); gatesim 24 of 24 | signoff_pass10, 17f684c |
| four-state runs | XSTATE PASS on the RTL and on the synthesized netlist | signoff_pass10, 17f684c |
| SLVT at most 25% of cells | 1.3% | signoff_pass10, 17f684c |
| outline 1.5:1, 53% starting utilization, die at most 37,600 um2 | 237.33 by 158.22 um (1.5000:1, 37,550 um2); 55.1% at the floorplan (open), 62.8% routed | pass10, signoff_pass10 |
| signals on M1 to M7, M8 and M9 for power | 0 router violations; sign-off routing, lvs and drc pass | signoff_pass10, 17f684c |
| static IR drop at most 2% per rail | sign-off: VDD 1.64%, VSS 1.16%, at 66.9 mW; 1.55% VDD and 1.13% VSS at the floorplan | signoff_pass10, 17f684c |
| scan: every chain shifts | 8 chains, SCAN PASS on the routed netlist; 2,598 hold buffers at the tree | signoff_pass10, pass10 |
| electrical | every port buffered; no pin over the slew, capacitance or fanout limits in sign-off | signoff_pass10, 17f684c |

Open items are listed in [signoff/pending](signoff/pending), and every run that decided something has a record in [runs/](runs/index.rst).

## Release 1.0

Release 1.0 is commit 42f2d09 (RTL 4bcb6cc) with the records of run signoff_pass6, the last design signed off before the present one. Its pencil unit reports targets beyond |u| = 0.9975 at the wrong directions, which the present RTL repairs, and its die is 1.486:1. The hand-off views (`make handoff`) were built and read back on the pass10 database, and the views that rest on the typical-only SRAM model are marked as estimates ([doc/integration.rst](doc/integration.rst)). The figures of doc/integration.rst and doc/specification.rst (insertion delays, IR drop, reference pins, pin and chain tables, floorplan and size) are those of runs pass10 and signoff_pass10.

## RTL freeze

The RTL is frozen at commit 501f962. Later RTL changes need a reason from a report, a review or a failing test, named in their commit. These have followed.

| commit | change | reason |
|---|---|---|
| 9c67333 | the ingress's flush request is registered | the sign-off crossings check found the loader's request synchronizer fed by a decode of the ingress state |
| 5b58ed0 | in test mode the reset port is sampled by the first hold flop of its synchronizer; the FIFO's write pointer is cleared once the flush request is three clk_fe edges old; the rotation sines are reset | shift-mode paths from a reset port (runs/signoff_pass3.rst), the repeated front-end reset hazard, the four-state run |
| 0b7e42c | the pencil unit's store read request comes from flops; the loader's payload counter and the QR counters are reset | setup -73.9 ps at the bank write-data select (runs/signoff_pass4.rst), the four-state run |
| 4bcb6cc | the QR iteration count is the else branch of its clear | the four-state run of pass 5's synthesized netlist (runs/signoff_pass5b.rst) |
| 45e34eb, 020bff2, 1163b20 | the pencil is solved in one of four orientations, and the octant reduction takes lambda as a ratio | targets beyond \|u\| = 0.9975 and at endfire were reported at wrong directions (runs/accuracy.rst) |
| 0ddb678, 5f636a5 | the projection sums, orientation weights and eigenvalues sit in `clear_register` | the four-state run of pass8's synthesized netlist (runs/xstate_netlist.rst) |
| b035ce0, 2cecb5e, 5b12e08, 65da47b | the pencil is solved in one of eight orientations, four of them with left matrices `rnd(2 L +- R, 2)`, chosen by weights taken one projection a cycle | four targets near u = +-1, 0 and +-1/2 were reported up to 24,528 steps off (runs/accuracy.rst) |

Only the orientation changed a cycle count: the pencil step takes 15 d + 6 cycles more (3,983 at d = 4), and a detection at the six-sweep cap 61,826.

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout and Python 3 with NumPy. Only the ASAP7 kit is used, from `$FLOW_HOME/platforms/asap7`, through a run-time copy without the withdrawn fakeram_256x64 views (flow/setup_platform.sh).

## Use

| command | what it does |
|---|---|
| `make bench` | builds the testbench in Verilator and runs its twelve runs |
| `make vectors` | regenerates tests/cases from the reference model |
| `make unit` | runs the unit benches of tests/unit |
| `make gpl` | synthesis, floorplan, macros, pins, power grid, the scan swap, global placement and the scan chains, each stage saved in build/flow |
| `make place` | the same and then timing repair and legalization |
| `make ir-floorplan` | static IR drop at the floorplan on the planned bump lattice |
| `make check-floorplan` | holds the placed design to the floorplan, pin, layer, scan and Vt targets |
| `make gds` | the clock tree, global and detailed routing, the post-route ECO stage (flow/eco.tcl: clock leaves, slew, setup and hold repair on extracted parasitics, incremental routing), a second ECO round on its routed database (flow/eco_fix.tcl: cells of paths within 5 ps sized up one drive step at a time, repeaters of paths that still fail moved to their loads, repeaters over the slew limit split, a buffer ahead of the core reset synchronizer's first hold flop for shift-mode hold, then the same routing and extraction), fill, the final database, netlists and abstract in build/final, and the GDS |
| `make views` | SPEF and Liberty views of build/final at SS, FF and TT, one corner a session |
| `make handoff` | the hand-off views in build/handoff: GDS, routed netlist with and without supply pins, SDC for each mode, LEF abstract, Liberty and SPEF at SS, FF and TT ([doc/integration.rst](doc/integration.rst)) |
| `make bank-map` | the workload on the RTL and on the routed netlist (tests/gate), and doc/bank_map.rst from their logs and the reference model |
| `make signoff` | (`SIGNOFF_ARGS=--record` writes runs/signoff.csv) from a clean checkout: everything to GDS and the views, then `signoff run signoff/swale_doa.toml`, the scan-shift simulation (tests/scan), the four-state Icarus runs on the RTL and the synthesized netlist (tests/xstate), the insertion-delay script (flow/clock_latency.sh), the final Vt, utilization and outline check (flow/check_final.tcl) and the IR run at the floorplan on the planned bumps; it fails if any of them fails |
| `make ci` | what `.ci/run` runs: `signoff run --only lock,design,bench,coverage,mutants` beside the flow to global placement, then the floorplan check and `signoff run --early` on the globally placed database |

The reference model runs on its own as `python3 -m model BEATS.hex`.

On eight threads `make ci` took 2,781 s (46 minutes) on the last landing, from a clean checkout. Its stages on run pass10 were synthesis 351 s, floorplan to power grid about 2 minutes and global placement 2,197 s, with the front sign-off (about 10 minutes) beside them, then the floorplan check and the early sign-off run, about 4 minutes. That is still well over the 20 minutes aimed at, because global placement itself takes over half an hour. A profile of the stage (runs/gpl_trials.rst) puts 1,832 of its 2,207 s in the first timing round's rebuffering, which removes the 10,345 buffers that hierarchical synthesis leaves on module boundaries. Removing them ahead of global placement (commit c31769b, run pass7) cut the stage to 429 s and the flow from synthesis to global placement to 948 s, but that run's sign-off failed on a shift-mode hold path from `rst_core_n` to the core reset synchronizer (-21.6 ps at FF, runs/signoff_pass7.rst), so the change was taken back. The flow repairs hold only with the functional constraints, where that path is disabled by `test_mode`. On pass6, pass8 and pass9 it passed without repair (+16.3 ps in OpenSTA on pass6), and on pass10 it missed by 1.8 ps, so the second ECO round now puts a BUFx2 ahead of that flop (17f684c). `make gds` adds about 2 hours (pass10: placement repair 1 minute, tree 10, global route 14, detailed route 35 on twelve threads, ECO 23 and its second round 19) and needs about 24 GB for detailed routing. The whole `signoff run` took 25 minutes on pass10, and `make signoff` after GDS, with the project's own scripts, about 44.

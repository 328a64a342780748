# Swale-DOA

Swale-DOA is the single-snapshot matrix-pencil angle estimator of a 4D imaging radar processor. It takes detection records of 40 complex samples from one uniform line of virtual elements over a 128-bit stream on its own clock, makes the 50 by 16 Hankel matrix real by forward-backward averaging and the unitary transform, orthogonalizes it by one-sided Jacobi rotations on two rotation lanes, selects the model order from the singular values and solves the unitary matrix pencil for up to four direction cosines, which leave as 64-bit angle reports. The block is built for ASAP7 at 850 MHz with eight fakeram7_128x64 SRAMs. The design is described in [doc/specification.rst](doc/specification.rst) and its ports in [doc/interface.rst](doc/interface.rst).

![routed layout](runs/pass8.png)

The picture shows run pass8, the routed layout of RTL 1163b20, with the cells coloured by unit: the parameter unit in red, the pencil unit in blue, the lanes in green, the loader in yellow, the FIFO in brown, the sequencer in teal, the store in purple and the egress in pink. The eight banks stand in two columns of four, the lanes, store and sequencer in the channel between them, the front end west and the parameter and pencil units east. Clock-tree, hold and fill cells are left out.

## Status

The block is not signed off. Run pass8 took RTL 1163b20, whose pencil unit solves the pencil in one of four orientations so that targets near endfire are reported correctly, through the flow with the 1.5:1 die, the post-route ECO stage and its second round to GDS (runs/pass8.rst). `make signoff SIGNOFF_ARGS=--record` on a clean checkout with that build folder gave SIGNOFF PASS (28 checks passed), and the scan-shift, insertion-delay, final and IR scripts and the four-state run of the RTL passed, but the four-state run of the synthesized netlist failed: the u and status fields of its reports are unknown there (runs/signoff_pass8.rst). The items of signoff/pending are that failure, the design's size (2.6 times the plan) and the starting utilization of 54.1%, which the 37,600 um2 die limit forces once the pencil unit has grown.

| target (the specification's) | measured | run, commit |
|---|---|---|
| clk_core 850 MHz at SS with OCV | sign-off setup +10.7 ps, TNS 0 | signoff_pass8, 1163b20 |
| hold at FF | sign-off +3.9 ps | signoff_pass8, 1163b20 |
| clk_fe 600 MHz, asynchronous | constrained; sign-off crossings finds every crossing synchronized | signoff_pass8, 1163b20 |
| shift mode at 100 MHz, 5 ns port budgets | met in sign-off (setup +818.8 ps, hold +3.9 ps at FF); no path from a reset port to an output | signoff_pass8, 1163b20 |
| insertion delay at most 350 ps, every corner, registers and SRAM clock pins | flow/clock_latency.sh PASS; latest clk_core pin 348.5 ps at SS, clk_fe 188.0 ps; clock-pin slew 27.8 ps (sign-off clocks) | signoff_pass8, 1163b20 |
| about 50,000 instances | 128,293 synthesized, 128,817 logic cells routed (open) | signoff_pass8, 1163b20 |
| detection at the six-sweep cap within 64,000 cycles | 61,826 by the model at the cap; the bench's stream run measures 51,738 | signoff_pass8, 1163b20 |
| sweep of 120 pairs within 10,000 cycles (two lanes) | 9,600 | model.schedule, 332c201 |
| pencil step within 4,000 cycles | 3,983 at d = 4 (model, checked cycle for cycle by the unit bench) | tests/unit/pencil, 1163b20 |
| direction cosine of every target, endfire included | the testbench's endfire records within 16, 64 and 512 steps of the true directions (largest 1, 8, 20 and 48); accuracy bounds in runs/accuracy.rst | make bench, ba23455 |
| bank mapping and cycle comparison for four detections at a two-sweep cap | detections 2 to 4 equal to the model (the first is not compared) and all nine reports bit-identical on the RTL and on the routed netlist of pass8 ([doc/bank_map.rst](doc/bank_map.rst)) | make bank-map, pass8 |
| testbench, coverage and mutants | 12 bench runs, 16 items; coverage and mutants pass (survivors 7, 20, 93, 95); gatesim 24 of 24 | signoff_pass8, 1163b20 |
| four-state runs | XSTATE PASS on the RTL; XSTATE FAIL on the synthesized netlist (open) | signoff_pass8, 1163b20 |
| SLVT at most 25% of cells | 0.7% | signoff_pass8, 1163b20 |
| outline 1.5:1, 53% starting utilization, die at most 37,600 um2 | 237.33 by 158.22 um (1.5000:1, 37,550 um2); 54.1% at the floorplan (open), 61.7% routed | pass8, signoff_pass8 |
| signals on M1 to M7, M8 and M9 for power | 0 router violations; sign-off routing, lvs and drc pass | signoff_pass8, 1163b20 |
| static IR drop at most 2% per rail | sign-off: VDD 1.62%, VSS 1.09%, at 65.8 mW; 1.47% VDD at the floorplan | signoff_pass8, bbb03eb |
| scan: every chain shifts | 8 chains, SCAN PASS on the routed netlist; 1,973 hold buffers at the tree | signoff_pass8, pass8 |
| electrical | every port buffered; no pin over the slew, capacitance or fanout limits in sign-off | signoff_pass8, 1163b20 |

Open items are listed in [signoff/pending](signoff/pending), and every run that decided something has a record in [runs/](runs/index.rst).

## Release 1.0

Release 1.0 is commit 42f2d09 (RTL 4bcb6cc) with the records of run signoff_pass6, the last design signed off by SIGNOFF PASS and the project's own scripts. Its pencil unit reports targets beyond |u| = 0.9975 at the wrong directions, which the present RTL repairs, and its die is 1.486:1. The hand-off views (`make handoff`) were built and read back on the pass8 database as well, and the views that rest on the typical-only SRAM model are marked as estimates ([doc/integration.rst](doc/integration.rst)). The figures of doc/integration.rst and doc/specification.rst (insertion delays, IR drop, reference pins, pin and chain tables, floorplan and size) are those of runs pass8 and signoff_pass8.

## RTL freeze

The RTL is frozen at commit 501f962. Later RTL changes need a reason from a report, a review or a failing test, named in their commit. Five have followed. Commit 9c67333 registers the ingress's flush request, because the sign-off crossings check on the trial layout found the loader's request synchronizer fed by a decode of the ingress state, which can glitch. Its cycle timing is unchanged, and front sign-off passes on it.

Commit 5b58ed0 follows the whole sign-off run on pass 3 (runs/signoff_pass3.rst) and the open items of signoff/pending. In test mode the reset port is now sampled by the first hold flop of its reset synchronizer instead of bypassing it, so that no path runs from a reset port to an output port or into the other clock domain (the shift mode's 5 ns port budgets could not hold those paths). The FIFO's write pointer is cleared only once the flush request is three clk_fe edges old, which closes the repeated front-end reset hazard, and the pencil unit's rotation sines get a synchronous reset for the four-state run. Functional reset timing and every cycle count are unchanged.

Commit 0b7e42c follows the whole sign-off run on pass 4 (runs/signoff_pass4.rst). The pencil unit's store read request, bank and address now come from flops set in the cycle before the read slot, because the decode of the pencil state reached the loader's grant and the write-data select of all eight banks within one cycle (setup -73.9 ps). Two assertions hold the registered request equal to the former decode on every bench run. The loader's payload counter and the pencil unit's QR iteration and index counters are also cleared in reset, since four-state simulation of the synthesized netlist could not resolve their state-decoded clears. Every cycle count is unchanged.

The fourth follows the four-state run with traffic on the synthesized netlist of pass 5 (runs/signoff_pass5b.rst), in which bit 2 of the pencil unit's QR iteration counter was never cleared: its clear and its increment were separate if statements, and the mapped clear reduced to Q and not Q, which four-state simulation does not resolve. The increment is now the else branch of the clear. Only a reset that falls in the increment's cycle behaves differently (it now clears), and every cycle count is unchanged.

The fifth (commits 45e34eb, 020bff2 and 1163b20) follows records with a target near endfire. A target beyond |u| = 0.9975 clipped the pencil matrix at its 24-bit quotient and moved the other targets of its detection (0.6 was reported at broadside), and a target exactly at endfire left K1 E_s as rounding only and was reported VALID at u = 0. The pencil unit now solves the pencil in one of four orientations, chosen from the signal subspace's weight on the null vector of each left matrix, and the octant reduction takes lambda as a ratio. The endfire records of the testbench's cases run fail on the earlier RTL and pass on this one. The pencil step takes 15 d + 6 cycles more (3,983 at d = 4), and a detection at the six-sweep cap 61,826.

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
| `make gds` | the clock tree, global and detailed routing, the post-route ECO stage (flow/eco.tcl: clock leaves, slew, setup and hold repair on extracted parasitics, incremental routing), a second ECO round on its routed database (flow/eco_fix.tcl: repeaters of failing paths moved to their loads, repeaters over the slew limit split, then the same routing and extraction), fill, the final database, netlists and abstract in build/final, and the GDS |
| `make views` | SPEF and Liberty views of build/final at SS, FF and TT, one corner a session |
| `make handoff` | the hand-off views in build/handoff: GDS, routed netlist with and without supply pins, SDC for each mode, LEF abstract, Liberty and SPEF at SS, FF and TT ([doc/integration.rst](doc/integration.rst)) |
| `make bank-map` | the workload on the RTL and on the routed netlist (tests/gate), and doc/bank_map.rst from their logs and the reference model |
| `make signoff` | (`SIGNOFF_ARGS=--record` writes runs/signoff.csv) from a clean checkout: everything to GDS and the views, then `signoff run signoff/swale_doa.toml`, the scan-shift simulation (tests/scan), the four-state Icarus runs on the RTL and the synthesized netlist (tests/xstate), the insertion-delay script (flow/clock_latency.sh), the final Vt, utilization and outline check (flow/check_final.tcl) and the IR run at the floorplan on the planned bumps; it fails if any of them fails |
| `make ci` | what `.ci/run` runs: `signoff run --only lock,design,bench,coverage,mutants` beside the flow to global placement, then the floorplan check and `signoff run --early` on the globally placed database |

The reference model runs on its own as `python3 -m model BEATS.hex`.

On eight threads `make ci` took 3,387 s (56 minutes) on the last landing, from a clean checkout. Its stages on run pass8 were synthesis 431 s, floorplan to power grid about 2 minutes and global placement 2,747 s, with the front sign-off (about 10 minutes) beside them, then the floorplan check and the early sign-off run, about 4 minutes. That is still well over the 20 minutes aimed at, because global placement itself takes over half an hour. A profile of the stage (runs/gpl_trials.rst) puts 1,832 of its 2,207 s in the first timing round's rebuffering, which removes the 10,345 buffers that hierarchical synthesis leaves on module boundaries. Removing them ahead of global placement (commit c31769b, run pass7) cut the stage to 429 s and the flow from synthesis to global placement to 948 s, but that run's sign-off failed on a shift-mode hold path from `rst_core_n` to the core reset synchronizer (-21.6 ps at FF, runs/signoff_pass7.rst), so the change was taken back. The flow repairs hold only with the functional constraints, where that path is disabled by `test_mode`, and on pass6 and pass8 it passes without repair (+16.3 ps in OpenSTA on pass6). This is a known weakness of the release 1.0 flow. `make gds` adds about 2.4 hours (pass8: placement repair 1.4 minutes, tree 12, global route 22, detailed route 47 on twelve threads, ECO 40 and its second round 22) and needs about 24 GB for detailed routing. The whole `signoff run` took 29 minutes on pass8, and `make signoff` with the views and the project's own scripts about 50.

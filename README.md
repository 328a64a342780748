# Swale-DOA

Swale-DOA is the single-snapshot matrix-pencil angle estimator of a 4D imaging radar processor. It takes detection records of 40 complex samples from one uniform line of virtual elements over a 128-bit stream on its own clock, makes the 50 by 16 Hankel matrix real by forward-backward averaging and the unitary transform, orthogonalizes it by one-sided Jacobi rotations on two rotation lanes, selects the model order from the singular values and solves the unitary matrix pencil for up to four direction cosines, which leave as 64-bit angle reports. The block is built for ASAP7 at 850 MHz with eight fakeram7_128x64 SRAMs. The design is described in [doc/specification.rst](doc/specification.rst) and its ports in [doc/interface.rst](doc/interface.rst).

![routed layout](runs/pass3.png)

The picture shows run pass3, the routed layout of commit 9c67333, with the cells coloured by unit: the parameter unit in red, the pencil unit in blue, the lanes in green, the loader in yellow, the FIFO in brown, the sequencer in teal, the store in purple and the egress in pink, with the eight banks in two columns of four beside the central channel. Clock-tree, hold and fill cells are left out.

## Status

The block is not signed off. The frozen RTL (with the one later change, 9c67333) has been taken to GDS at full size (run pass3), and one whole `signoff run` has been made on that layout in both modes at every corner (run signoff_pass3): 22 checks pass, and the open items are functional setup at SS (-7.4 ps at seven endpoints), the shift mode's paths from the core reset through its test-mode bypass, slew after routing (92 pins), two V1 spacing markers in the DRC deck, the register-by-register comparison with the RTL, and the design's size, 2.5 times the plan.

| target (the specification's) | measured | run, commit |
|---|---|---|
| clk_core 850 MHz at SS with OCV | sign-off setup -7.4 ps at 7 of 35,360 endpoints (open); +1.7 ps at global route (estimated parasitics) | signoff_pass3, pass3, 9c67333 |
| hold at FF | met at every corner in sign-off, +0.9 ps worst | signoff_pass3, 9c67333 |
| clk_fe 600 MHz, asynchronous | constrained; crossings bounded at 1,176 ps and met; sign-off crossings finds every crossing synchronized | signoff_pass3, 9c67333 |
| shift mode at 100 MHz, 5 ns port budgets | the core reset's test-mode bypass to the clk_fe synchronizer (-4.48 ns) and to the egress outputs (-0.61 ns) has no time inside the budgets (open, RTL) | signoff_pass3, 9c67333 |
| insertion delay at most 350 ps, every corner, registers and SRAM clock pins | routed: SS 332.5, FF 233.6, TT 266.9 ps (clk_core), skew 51.9 ps at SS; clk_fe SS 186.8 ps | pass3, 9c67333 |
| about 50,000 instances | 122,803 synthesized, 132,813 routed (open) | signoff_pass3, pass3, 9c67333 |
| detection at the six-sweep cap within 64,000 cycles | 61,760 by the model at the cap; the bench's stream run measures 51,672 | signoff_pass3, 9c67333 |
| sweep of 120 pairs within 10,000 cycles (two lanes) | 9,600 | model.schedule, 332c201 |
| bank mapping and cycle comparison for four detections at a two-sweep cap | reports bit-identical, intervals equal to the model ([doc/bank_map.rst](doc/bank_map.rst)) | bench run workload, 501f962 |
| testbench, coverage and mutants | 16 bench items, 99.3% of lines and 98.7% of branches, 28 of 30 mutants and 18 of 20 in control logic caught; gatesim 24 of 24 on the synthesized and routed netlists | signoff_pass3, 9c67333 |
| SLVT at most 25% of cells | 0.7% (clock tree and repair) | pass3, 9c67333 |
| outline 1.5:1, 53% starting utilization | 235.17 by 158.22 um die (1.486), 53% at the floorplan, 62.2% routed | pass3, 9c67333 |
| signals on M1 to M7, M8 and M9 for power | routed on M2 to M7 with no router marker; sign-off lvs passes, drc finds 2 V1.S.2 markers (open) | pass3, signoff_pass3, 9c67333 |
| static IR drop at most 2% per rail | sign-off ir with the planned bumps: 1.52% VDD, 1.18% VSS at 65.7 mW (SRAM power an estimate) | signoff_pass3, 9c67333 |
| scan: every chain shifts | 8 chains, SCAN PASS on the routed netlist | pass3, 9c67333 |
| electrical | every port buffered; 92 pins over the 0.32 ns slew limit at SS, worst 0.386 ns (open) | signoff_pass3, 9c67333 |

Open items are listed in [signoff/pending](signoff/pending), and every run that decided something has a record in [runs/](runs/index.rst).

## RTL freeze

The RTL is frozen at commit 501f962. Later RTL changes need a reason from a report, a review or a failing test, named in their commit. Two have followed. Commit 9c67333 registers the ingress's flush request, because the sign-off crossings check on the trial layout found the loader's request synchronizer fed by a decode of the ingress state, which can glitch. Its cycle timing is unchanged, and front sign-off passes on it.

Commit 5b58ed0 follows the whole sign-off run on pass 3 (runs/signoff_pass3.rst) and the open items of signoff/pending. In test mode the reset port is now sampled by the first hold flop of its reset synchronizer instead of bypassing it, so that no path runs from a reset port to an output port or into the other clock domain (the shift mode's 5 ns port budgets could not hold those paths). The FIFO's write pointer is cleared only once the flush request is three clk_fe edges old, which closes the repeated front-end reset hazard, and the pencil unit's rotation sines get a synchronous reset for the four-state run. Functional reset timing and every cycle count are unchanged.

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout and Python 3 with NumPy. Only the ASAP7 kit is used, from `$FLOW_HOME/platforms/asap7`, through a run-time copy without the withdrawn fakeram_256x64 views (flow/setup_platform.sh).

## Use

| command | what it does |
|---|---|
| `make bench` | builds the testbench in Verilator and runs its twelve runs |
| `make vectors` | regenerates tests/cases from the reference model |
| `make unit` | runs the unit benches of tests/unit |
| `make place` | synthesis, floorplan, macros, pins, power grid and placement, each stage saved in build/flow |
| `make ir-floorplan` | static IR drop at the floorplan on the planned bump lattice |
| `make check-floorplan` | holds the placed design to the floorplan, pin, layer, scan and Vt targets |
| `make gds` | the clock tree, global and detailed routing, fill, the final database, netlists and abstract in build/final, and the GDS |
| `make views` | SPEF and Liberty views of build/final at SS, FF and TT, one corner a session |
| `make signoff` | from a clean checkout: everything to GDS and the views, then `signoff run signoff/swale_doa.toml`, the scan-shift simulation (tests/scan), the four-state Icarus runs on the RTL and the synthesized netlist (tests/xstate), the insertion-delay script (flow/clock_latency.sh), the final Vt, utilization and outline check (flow/check_final.tcl) and the IR run at the floorplan on the planned bumps; it fails if any of them fails |
| `make ci` | what `.ci/run` runs: `signoff run --only lock,design,bench,coverage,mutants`, the flow to placement, the floorplan check and `signoff run --early` on the placed database |

The reference model runs on its own as `python3 -m model BEATS.hex`.

On four threads `make ci` takes about an hour from a clean checkout: the front sign-off about 10 minutes, synthesis 7, placement 29 to 45 (1,726 s in run pass3) and the early sign-off run 4. That is well over the 20 minutes aimed at, because placement of 117,000 cells with timing repair dominates. `make gds` adds about 75 minutes on this machine (pass3: tree 15 minutes, global route 23, detailed route 41 on twelve threads) and needs about 23 GB for detailed routing. A whole `signoff run` on the routed layout took 31 minutes.

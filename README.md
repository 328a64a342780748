# Swale-DOA

Swale-DOA is the single-snapshot matrix-pencil angle estimator of a 4D imaging radar processor. It takes detection records of 40 complex samples from one uniform line of virtual elements over a 128-bit stream on its own clock, makes the 50 by 16 Hankel matrix real by forward-backward averaging and the unitary transform, orthogonalizes it by one-sided Jacobi rotations on two rotation lanes, selects the model order from the singular values and solves the unitary matrix pencil for up to four direction cosines, which leave as 64-bit angle reports. The block is built for ASAP7 at 850 MHz with eight fakeram7_128x64 SRAMs. The design is described in [doc/specification.rst](doc/specification.rst) and its ports in [doc/interface.rst](doc/interface.rst).

![routed layout](runs/pass1.png)

The picture shows run pass1, the routed layout of the trial RTL (commit 332c201), with the cells coloured by unit: the parameter unit in red, the pencil unit in blue, the lanes in green, the loader in yellow, the FIFO in brown, the sequencer in teal, the store in purple and the egress in pink, with the eight banks in two columns of four beside the central channel. Clock-tree, hold and fill cells are left out.

## Status

The block is not signed off. The trial RTL has been taken to GDS at full size (run pass1), and the sign-off groups were run on that layout one by one; no whole sign-off run has been made yet. The RTL is frozen at commit 501f962, which is placed, clocked and globally routed (run pass2) but not yet routed in detail. The open items are the clock tree's insertion delay at SS, the shift mode's reset paths, slew after routing and unbuffered ports, six router markers at SRAM pins, the register-by-register comparison with the RTL, and the design's size, 2.4 times the plan.

| target (the specification's) | measured | run, commit |
|---|---|---|
| clk_core 850 MHz at SS with OCV | +28.4 ps placed (ideal clocks), +9.4 ps at the tree, +0.4 ps at global route (estimated parasitics); the routed trial layout misses by 1.9 ps at one endpoint in sign-off (open) | pass2, 501f962; signoff_pass1, 332c201 |
| hold at FF | +8.0 ps at global route, after 12,221 hold buffers at the tree (estimated parasitics) | pass2, 501f962 |
| clk_fe 600 MHz, asynchronous | constrained; crossings bounded at 1,176 ps and met | pass2, 501f962 |
| insertion delay at most 350 ps, every corner, registers and SRAM clock pins | at the tree SS 405.6 (open), FF 273.7, TT 319.0 ps, skew 37 ps at SS; routed trial layout SS 493.2, TT 383.1 (open), FF 329.3 ps | pass2 tree, 501f962; pass1, 332c201 |
| about 50,000 instances | 122,584 synthesized, 136,488 at global route (open) | pass2, 501f962 |
| detection at the six-sweep cap within 64,000 cycles | 61,760 by the model at the cap; the bench's stream run measures 51,672 | bench, 501f962 |
| sweep of 120 pairs within 10,000 cycles (two lanes) | 9,600 | model.schedule, 332c201 |
| bank mapping and cycle comparison for four detections at a two-sweep cap | reports bit-identical, intervals equal to the model ([doc/bank_map.rst](doc/bank_map.rst)) | bench run workload, 501f962 |
| testbench, coverage and mutants | `signoff run --only lock,design,bench,coverage,mutants` passes: 12 runs, 99.3% of lines and 98.7% of branches, 28 of 30 mutants and 18 of 20 in control logic caught; gatesim passes on the synthesized and routed netlists of the trial RTL | front sign-off, 501f962 and 9c67333; signoff_pass1, 332c201 |
| SLVT at most 25% of cells | 2.0% (clock tree only) | pass2, 501f962 |
| outline 1.5:1, 53% starting utilization | core 230.04 by 153.36 um (1.500), 53.1% at the floorplan, 62.1% routed | pass1, 332c201 |
| signals on M1 to M7, M8 and M9 for power | routed on M2 to M7; the router left 6 M4 spacing markers at SRAM pins (open); sign-off drc and lvs pass | pass1, signoff_pass1, 332c201 |
| static IR drop at most 2% per rail | sign-off ir on the routed trial layout with the planned bumps: 1.43% VDD, 1.13% VSS at 58.5 mW (SRAM power an estimate) | signoff_pass1, 332c201 |
| scan: every chain shifts | 8 chains, 16,734 flops, SCAN PASS on the routed netlist | pass1, 332c201 |

Open items are listed in [signoff/pending](signoff/pending), and every run that decided something has a record in [runs/](runs/index.rst).

## RTL freeze

The RTL is frozen at commit 501f962. Later RTL changes need a reason from a report, a review or a failing test, named in their commit. One has followed: commit 9c67333 registers the ingress's flush request, because the sign-off crossings check on the trial layout found the loader's request synchronizer fed by a decode of the ingress state, which can glitch. Its cycle timing is unchanged, and front sign-off passes on it.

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

On four threads `make ci` takes about an hour from a clean checkout: the front sign-off about 10 minutes, synthesis 7, placement 45 (2,715 s in run pass2) and the early sign-off run 4. That is well over the 20 minutes aimed at, because placement of 116,000 cells with timing repair dominates. `make gds` adds about three hours on this machine (pass1: tree 20 minutes, global route 38, detailed route 87 on eight threads) and needs about 21 GB for detailed routing.

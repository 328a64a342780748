Sign-off on pass 8
==================

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit ba23455,
with the build folder of run pass8 (runs/pass8.rst), whose every flow stage
was up to date by its content stamp. Commit ba23455 differs from the layout's
1163b20 in documents, the model check and the testbench's run list only. It
ran ``signoff run signoff/swale_doa.toml --record`` and then the project's own
scripts. Verdict of the command::

  SIGNOFF PASS swale_doa: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

An earlier start on 9b49cdf stopped at the design check, because the
testbench then had thirteen runs and sign-off takes twelve at most::

  FAIL  design       13 of 14 items passed, 83 s
          fail bench/runs: 13 runs (at most 12)

The endfire records now run in the cases run (ba23455).

====================  ================================  ================================
item                  pass6 (4bcb6cc, flow 42f2d09)     pass8 (1163b20)
====================  ================================  ================================
setup func SS         +6.0 ps, TNS 0                    +10.7 ps, TNS 0
setup shift SS        +891.1 ps                         +818.8 ps
hold func/shift FF    +4.8 ps                           +3.9 ps
electrical            pass                              pass
clock slew, skew      28.6 ps, 41.6 ps                  27.8 ps, 71.8 ps
IR drop VDD / VSS     1.55% / 1.10%                     1.62% / 1.09%
power                 65.4 mW                           65.8 mW
die                   235.17 by 158.22 um (37,209 um2)  237.33 by 158.22 um (37,550 um2)
cells                 123,805 synthesized, 122,914      128,293 synthesized, 128,817
                      logic routed                      logic routed
rtl, equiv, lvs, drc  pass                              pass
gatesim, mutants      pass (24 of 24; survivors 7, 20,  pass (24 of 24; survivors 7, 20,
                      93, 95)                           93, 95)
====================  ================================  ================================

Own scripts, all in the same ``make signoff``: tests/scan/run.sh SCAN PASS on
the eight chains of final.v; flow/clock_latency.sh PASS at SS, FF and TT
(latest clk_core pin 348.5 ps at SS, a register of the parameter unit's cosine
table); flow/check_final.tcl 0 misses (61.7% of the core, SLVT 930 of 128,817
cells, 0.7%, outline 237.330 by 158.220 um, aspect 1.5000); the IR run at the
floorplan 10.29 mV (1.47%) on VDD and 7.32 mV (1.05%) on VSS;
tests/xstate/run.sh XSTATE PASS on the RTL and XSTATE FAIL on the synthesized
netlist, so ``make signoff`` ended with an error.

Four-state run of the netlist
-----------------------------

The idle runs of the synthesized netlist pass. In the run with detections, the
reports of the first detection leave the block with the u and status fields
unknown, while the tag, order, index and mantissa fields are correct::

  XSTATE ERROR 16174704 ps: out_data is 12279XxxxX2c014e with out_valid 1
  XSTATE ERROR 16175292 ps: report 0 is 0 12279XxxxX2c014e, expected 0 1227959c002c014e
  unknown samples: in_ready 0, out_valid 0, out_last 0, out_data 7, scan_out 0
  XSTATE FAIL

Every field that the orientation of the pencil reaches is unknown, and no
other is. A probe of the same simulation found the orientation register
unknown from the end of the first detection's read (13,455 ns) and the
weights of orientations 2 and 3 unknown from the end of the first column
(13,360 ns). Bit 17 of ``sum_pairs`` turned unknown when the column's fourth
word was added (13,359 ns), while ``sum_ones``, ``sum_split`` and
``sum_alternate`` and the two bits probed of the read word stayed known. A trial
synthesis that clears the four sums in reset, run through the same script
and not committed, failed in the same way, so the source is not yet found.
The RTL run resolves whatever select lets the unknown through, and the mapped
logic does not. The two-state gate-level runs of sign-off (gatesim, 24 of 24)
and the bank-map run of the routed netlist give every report bit for bit, so
the netlist computes the right values once its flops hold known ones. The
miss stands in signoff/pending (xstate_netlist).

Supply points
-------------

The sign-off above read signoff/bumps.toml as written for pass 6, and its IR
check read 1.57% on VDD and 1.10% on VSS. The die of pass8 is 2.16 um wider,
so the lattice of flow/ir_floorplan.tcl, centred on the die, moves, and the
points that ``python3 flow/bumps.py`` derives from the IR run at pass8's
floorplan differ (commit bbb03eb). ``signoff run signoff/swale_doa.toml
--record`` on a clean checkout of bbb03eb with the same build folder gave
SIGNOFF PASS again (28 checks, the recorded figures unchanged) and::

  drop/VDD 1.6169 % (at most 2), 11.3 mV at u_store.gen_bank[2].u_ram (32.984, 90.192)
  drop/VSS 1.0943 % (at most 2), 7.66 mV at u_store.gen_bank[1].u_ram (32.984, 67.68)

The project's own scripts were not run again for that commit, because none of
them reads the supply points (the IR run at the floorplan places its own).

Beside the run, ``make bank-map`` on the routed netlist of pass8 found four
detections and nine reports of the RTL and of the netlist equal to the model
(doc/bank_map.rst), and ``make handoff`` built and read back every view
(views PASS, func and shift timing checks pass).

Open: the four-state run of the synthesized netlist, the starting utilization
of 54.1% (53% specified) and the design's size (signoff/pending).

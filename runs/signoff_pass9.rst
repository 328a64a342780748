Sign-off on pass 9
==================

``make signoff SIGNOFF_ARGS=--record`` on commit e3ae344 built run pass9
(runs/pass9.rst) and then ran ``signoff run signoff/swale_doa.toml --record``
and the project's own scripts, all in the same command, which ended with exit
status 0. Its stages up to the first ECO had been built on 5f636a5 (synthesis
by ``make synth`` on the same content), whose RTL and flow scripts up to that
stage are those of e3ae344, and were up to date by their content stamps. The supply points of
signoff/bumps.toml are those of bbb03eb, written for the same die and
floorplan. Verdict of the command::

  SIGNOFF PASS swale_doa: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

====================  ================================  ================================
item                  pass8 (1163b20)                   pass9 (5f636a5, flow e3ae344)
====================  ================================  ================================
setup func SS         +10.7 ps, TNS 0                   +9.7 ps, TNS 0
setup shift SS        +818.8 ps                         +897.4 ps
hold FF func / shift  +3.9 ps / +3.9 ps                 +5.0 ps / +2.8 ps
electrical            pass                              pass
clock slew, skew      27.8 ps, 71.8 ps                  26.8 ps, 51.8 ps
IR drop VDD / VSS     1.62% / 1.09%                     1.62% / 1.09%
power                 65.8 mW                           65.5 mW
die                   237.33 by 158.22 um (37,550 um2)  237.33 by 158.22 um (37,550 um2)
cells                 128,293 synthesized, 128,817      128,788 synthesized, 129,058
                      logic routed                      logic routed
rtl, equiv, lvs, drc  pass                              pass
gatesim               pass (24 of 24)                   pass (24 of 24)
mutants               pass (survivors 7, 20, 93, 95)    pass (27 of 30, 18 of 20; survivors
                                                        7, 12, 21, 93, 95)
====================  ================================  ================================

The mutant draw changed with the RTL. Survivor 12 is the IDLE clear of the
projection sums in ``clear_register``, which no two-state run can see,
because the first word of each half overwrites the sum (runs/mutants.rst).

Own scripts, in the same command:

- tests/scan/run.sh: SCAN PASS on the eight chains of final.v;
- tests/xstate/run.sh: XSTATE PASS on the RTL and XSTATE PASS on the
  synthesized netlist (7 reports, 0 mismatches, no unknown sample at any
  port);
- flow/clock_latency.sh: PASS at SS, FF and TT, latest clk_core pin 315.3 ps
  at SS (``gen_lane[0].u_lane.product_sum[135]``), clk_fe 191.0 ps;
- flow/check_final.tcl: 0 misses, 61.5% of the core, SLVT 974 of 129,058
  cells (0.8%), outline 237.330 by 158.220 um, aspect 1.5000;
- the IR run at the floorplan: 10.83 mV (1.55%) on VDD and 7.18 mV (1.03%)
  on VSS.

From the sign-off's IR check::

  drop/VDD 1.6189 % (at most 2), 11.3 mV at u_store.gen_bank[2].u_ram (32.93, 90.192)
  drop/VSS 1.0889 % (at most 2), 7.62 mV at u_store.gen_bank[1].u_ram (32.93, 67.68)

Beside the run, ``make bank-map`` on the routed netlist of pass9 found four
detections and nine reports of the RTL and of the netlist equal to the model
(doc/bank_map.rst), and ``make handoff`` built and read back every view
(views PASS, func +9.7 / +25.0 ps and shift +897.4 / +25.0 ps at SS).

Open: the starting utilization of 54.2% (53% specified) and the design's size
(signoff/pending).

Sign-off on pass 10
===================

``make signoff SIGNOFF_ARGS=--record`` on commit 17f684c found every stage of
run pass10 (runs/pass10.rst) up to date by its content stamp, then ran
``signoff run signoff/swale_doa.toml --record`` and the project's own scripts,
all in the same command, which ended with exit status 0. The supply points of
signoff/bumps.toml are those of bbb03eb, written for the same die and
floorplan. Verdict of the command::

  SIGNOFF PASS swale_doa: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

The same command on the database of c29bb0f, whose second ECO round had no
reset hold buffer, had failed one item::

  FAIL  slack        41 of 42 items passed, 456 s
          fail hold/shift/FF: -0.001826 ns (at least 0), rst_core_n to u_rst_core.hold_stage[0]$_DFF_P_/D; 1 of 36448 endpoints miss, by 0.001826 ns in all

That run was stopped there, and its other results are not used.

====================  ================================  ================================
item                  pass9 (5f636a5, flow e3ae344)     pass10 (65da47b, flow 17f684c)
====================  ================================  ================================
setup func SS         +9.7 ps, TNS 0                    +2.5 ps, TNS 0
setup shift SS        +897.4 ps                         +853.7 ps
hold FF func / shift  +5.0 ps / +2.8 ps                 +5.0 ps / +5.0 ps
electrical            pass                              pass
clock slew            26.8 ps                           47.3 ps at TT (limit 60)
IR drop VDD / VSS     1.62% / 1.09%                     1.64% / 1.16%
power                 65.5 mW                           66.9 mW
die                   237.33 by 158.22 um (37,550 um2)  237.33 by 158.22 um (37,550 um2)
cells                 128,788 synthesized, 129,058      131,519 synthesized, 133,232
                      logic routed                      logic routed
rtl, equiv, lvs, drc  pass                              pass
gatesim               pass (24 of 24)                   pass (24 of 24)
mutants               pass (27 of 30, 18 of 20;         pass (27 of 30, 18 of 20;
                      survivors 7, 12, 21, 93, 95)      survivors 7, 12, 21, 93, 96)
====================  ================================  ================================

The worst setup path of pass10 runs from ``gen_lane[0].u_lane.dot_kind[0]``
to ``gen_lane[0].u_lane.sum_ss[36]``, and the worst hold path at FF, in both
modes, from ``u_pencil.root[3][26]`` to the scan input of
``u_rst_core.hold_stage[0]``. The clock-pin slew of 47.3 ps is at
``u_rst_fe.hold_stage[1]``. Mutant 96 is pass9's survivor 95, the reset term
of the loader's beat enable, renumbered by the new draw. The rtl check compares
58 of 52,451 points, bits of the pencil unit's projection sums, by 20,000
random cycles only.

Own scripts, in the same command:

- tests/scan/run.sh: SCAN PASS on the eight chains of final.v;
- tests/xstate/run.sh: XSTATE PASS on the RTL and XSTATE PASS on the
  synthesized netlist (7 reports, 0 mismatches, no unknown sample at any
  port);
- flow/clock_latency.sh: PASS at SS, FF and TT, latest clk_core pin 316.3 ps
  at SS (``u_rst_core.hold_stage[0]``), clk_fe 192.6 ps;
- flow/check_final.tcl: 0 misses, 62.8% of the core, SLVT 1,760 of 133,232
  cells (1.3%), outline 237.330 by 158.220 um, aspect 1.5000;
- the IR run at the floorplan: 10.82 mV (1.55%) on VDD and 7.89 mV (1.13%)
  on VSS.

From the sign-off's IR check::

  drop/VDD 1.638 % (at most 2), 11.5 mV at u_store.gen_bank[2].u_ram (32.552, 90.192)
  drop/VSS 1.1587 % (at most 2), 8.11 mV at clkbuf_5_2_0_clk_core (43.632, 62.1)

Beside the run, ``make bank-map`` on the routed netlist of pass10 found four
detections and nine reports of the RTL and of the netlist equal to the model
(doc/bank_map.rst), and ``make handoff`` built and read back every view
(views PASS, func +2.5 / +12.8 ps and shift +853.7 / +20.2 ps at SS).

Open: the starting utilization of 55.1% (53% specified) and the design's size
(signoff/pending).

Sign-off on pass 6
==================

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 42f2d09,
with the build folder of run pass6 (runs/pass6.rst), whose every flow stage
was up to date by its content stamp. It ran ``signoff run
signoff/swale_doa.toml --record`` and then the project's own scripts, and
took 2,505 s. Verdict::

  SIGNOFF PASS swale_doa: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

====================  ================================  ================================
item                  pass5b (0b7e42c)                  pass6 (4bcb6cc, flow 42f2d09)
====================  ================================  ================================
setup func SS         +10.3 ps                          +6.0 ps, TNS 0
setup shift SS        +961.9 ps                         +891.1 ps
hold func/shift FF    +5.1 ps                           +4.8 ps
electrical            pass                              pass
clock slew, skew      51.9 ps, 45.1 ps                  28.6 ps, 41.6 ps
IR drop VDD / VSS     1.49% / 1.20%                     1.55% / 1.10%
power                 65.2 mW                           65.4 mW
die                   235.98 by 158.76 um               235.17 by 158.22 um (37,209 um2)
cells                 123,994 synthesized               123,805 synthesized, 122,914 logic routed
rtl, equiv, lvs, drc  pass                              pass
gatesim, mutants      pass                              pass (24 of 24; survivors 7, 20, 93, 95)
====================  ================================  ================================

Own scripts, all in the same ``make signoff``: tests/scan/run.sh SCAN PASS on
the eight chains of final.v; tests/xstate/run.sh XSTATE PASS on the RTL and
XSTATE PASS on the synthesized netlist; flow/clock_latency.sh PASS at SS, FF
and TT; flow/check_final.tcl 0 misses (60.4% of the core, SLVT 793 of 122,914
cells, 0.6%, outline 235.17 by 158.22 um); the IR run at the floorplan 9.97 mV
(1.42%) on VDD and 7.05 mV (1.01%) on VSS. The insertion-delay figures of each
corner are in the script's log and were not copied here.

Beside the run, ``make bank-map`` on the routed netlist of pass6 found four
detections and nine reports of the RTL and of the netlist equal to the model
(doc/bank_map.rst), and ``make handoff`` built and read back every view
(views PASS, func and shift timing checks pass).

Open is the design's size (signoff/pending, size_vs_plan): 123,805
synthesized cells against the planned 50,000.

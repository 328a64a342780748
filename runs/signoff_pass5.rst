Sign-off on pass 5
==================

One ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder on
commits 0b7e42c (RTL), d07c4e1 (synthesis hook) and ae7a023 (flow), taking
the layout of run pass5 through its ECO stage, the views and one whole
``signoff run`` in both modes at SS, TT and FF (22 minutes), then the
project's own scripts. Verdict::

  SIGNOFF FAIL swale_doa (not signed off): 23 passed; failed: rtl, ir, slack,
  electrical; open: clocks; not applicable: frozen, antenna, rebuilt, levels,
  faults, record

rtl, ir, slack and electrical failed only on their pending rows, which the
command asks to remove because nothing fails under them::

  fail pending/*: nothing fails under the pending row swale_doa:slack: remove the row

The one open item is the clock-pin slew at TT::

  fail slew/func/TT: 73.447 ps (at most 60), u_ingress.u_ack_sync.stage[2]$_DFF_P_/CLK;
    5 of 16895 pins over

====================  ================================  ================================
item                  pass 4 (5b58ed0)                  pass 5 (0b7e42c)
====================  ================================  ================================
setup func SS         -73.9 ps, 83 endpoints            +10.3 ps
setup shift SS        met                               met
hold func/shift FF    -4.0 ps, 11 scan hops             +1.6 ps
slew SS (pins over)   28, worst 0.351 ns                none
clock slew TT         70.1 ps at 9 clk_fe pins          73.4 ps at 5 clk_fe pins (open)
rtl registers differ  1,781 of 16,782                   pass
IR drop VDD / VSS     2.17% / pass                      1.51% / 1.09%
power                 65.6 mW                           65.2 mW
crossings, equiv,     pass                              pass
lvs, drc, gatesim
====================  ================================  ================================

Own scripts of the same run: SCAN PASS on all eight chains of final.v;
XSTATE PASS on the RTL and XSTATE FAIL on the synthesized netlist
(out_valid, out_last and out_data unknown from 15,340,920 ps, signoff/pending
row xstate_traffic); flow/clock_latency.sh PASS (clk_core 305.2 ps at SS,
207.7 at FF, 239.8 at TT; clk_fe 196.5, 131.1, 152.4); the IR run at the
floorplan 10.07 mV (1.44%) on VDD and 6.94 mV (0.99%) on VSS.
flow/check_final.tcl did not run inside make signoff: its make target
depends on the final database, and flow/eco.tcl had been edited in the
working tree during the run, so make started the ECO stage again, which
stopped (invalid command name "NULL", corrected in a later commit). It was
then run alone on the run's final database: 0 misses, 60.0% of the core,
SLVT 0.7%, outline 235.98 by 158.76 um.

The sign-off IR figures were made with signoff/bumps.toml as committed at the
start of the run, whose points lay on the bump lattice of pass 5's first
synthesis, 0.4 um off the lattice of the final outline. The file was
regenerated for the final outline after the run and the IR check has not run
on it.

Cause of the clock slew
-----------------------

All five flops lie on one clk_fe leaf, clknet_4_4__leaf_clk_fe, whose buffer
drives 12 ICGx8DC clock pins and the five flops. The ECO stage had already
made that buffer a BUFx24, the strongest in the library, and OpenSTA with
sign-off's TT parasitics reads the same 73.4 ps. The ECO stage now splits
such a leaf, a second BUFx24 on the same parent net taking the half of its
pins away from the driver (commits 3d177b4 and 314d6c6). On route.odb with the flow's
extraction, that split four clk_fe leaves in a scratch session. It has not
been through a whole sign-off run.

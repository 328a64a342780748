Sign-off on pass 5b
===================

The steps of ``make signoff`` on the final database of run pass5b (pass5
with the second ECO, flow 314d6c6), run side by side by hand with the
database and stage stamps of the flow in place: ``signoff run
signoff/swale_doa.toml --record -j 8`` (21 minutes), tests/scan/run.sh,
flow/clock_latency.sh, ``make check-final``, ``make ir-floorplan`` (up to
date), the views and the four-state runs, with ``make handoff`` and ``make
bank-map`` beside them. Verdict::

  SIGNOFF FAIL swale_doa (not signed off): 27 passed; failed: clocks; not
  applicable: frozen, antenna, rebuilt, levels, faults, record
  fail pending/*: nothing fails under the pending row swale_doa:clocks: remove the row

Clocks failed only on its pending row: the clock-pin slew at TT is now within
60 ps at every flop. The row was removed, and a second whole ``signoff run
signoff/swale_doa.toml -j 10`` on the same database and files (20 minutes)
gave::

  SIGNOFF PASS swale_doa: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults

The block is still not signed off, because the project's four-state run on
the synthesized netlist fails (below), and signoff/pending keeps that row and
the size row.

====================  ================================  ================================
item                  pass5 (ECO 1, ae7a023)            pass5b (ECO 2, 314d6c6)
====================  ================================  ================================
setup func SS         +10.3 ps                          +10.3 ps
hold func/shift FF    +1.6 ps                           +5.1 ps
slew SS (pins over)   none                              none
clock slew TT         73.4 ps at 5 clk_fe pins          met
rtl, equiv            pass                              pass
IR drop VDD / VSS     1.51% / 1.09%                     1.49% / 1.20%
power                 65.2 mW                           65.2 mW
crossings, lvs, drc,  pass                              pass
gatesim, mutants
====================  ================================  ================================

The IR figures of pass5b are the first made with signoff/bumps.toml
regenerated for pass 5's outline.

Own scripts: SCAN PASS on all eight chains of final.v; flow/clock_latency.sh
PASS (clk_core 305.1 ps at SS, 207.7 at FF, 239.8 at TT; clk_fe 194.8,
130.2, 151.4); flow/check_final.tcl 0 misses (60.0%, SLVT 805 of 123,113
cells, 235.98 by 158.76 um); the IR run at the floorplan 10.07 mV (1.44%)
and 6.94 mV (0.99%); XSTATE PASS on the RTL and XSTATE FAIL on the
synthesized netlist, as on pass5 (out_valid unknown from 15,340,920 ps). The
hand-off views were built and read back (views PASS, func and shift timing
checks pass), and the bank map of the routed netlist equals the model.

Cause of the four-state failure
-------------------------------

Traced through the synthesized netlist: bit 2 of the pencil unit's QR
iteration counter (``u_pencil.iteration``) is never cleared in four-state
simulation. rtl/pencil_unit.sv clears the counter in one ``if`` and
increments it in a later one, so synthesis infers a clear that acts only with
the enable and merges it into the increment logic, whose next state for the
bit reduces to Q and not Q during the clear. The exit test of the fourth QR
iteration at order 3 then reads X, and the pencil state follows. In silicon
the clear gives exactly 0 for any power-up value, and the counter is read only
after HESS, which clears it, so no report depends on power-up state. With the
increment as the ``else`` branch of the clear, on a copy of the RTL, the
four-state runs pass on the RTL and on a netlist synthesized from it, and the
bench passes 12 of 12. That change needs a new layout and was not made here.

Sign-off on pass 7
==================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of c31769b
from an empty build folder and built run pass7 (runs/pass7.rst) before the
command. The verdict line was::

  SIGNOFF FAIL swale_doa (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one failing check is hold in the shift mode, at FF and TT, on one
endpoint::

  fail hold/shift/TT: -0.011341 ns (at least 0), rst_core_n to u_rst_core.hold_stage[0]$_DFF_P_/D; 1 of 35566 endpoints miss, by 0.01134 ns in all
  fail hold/shift/FF: -0.021644 ns (at least 0), rst_core_n to u_rst_core.hold_stage[0]$_DFF_P_/D; 1 of 35566 endpoints miss, by 0.02164 ns in all

Cause
-----

In test mode the first hold flop of the core reset synchronizer samples
``rst_core_n`` directly, and the shift mode times the port as an ordinary
input with a minimum delay of 0 ps from the reference register. On pass7 the
reference register is clocked at 163.7 ps at FF, and the port reaches the
flop's D pin 33 ps later through the port buffer and two gates. The flop
itself hangs behind two of the tree's balancing buffers and is clocked at
210.1 ps, so the data arrives 21.6 ps inside the hold window.

The flow never repairs this path. Its hold repair uses the functional
constraints, in which ``test_mode`` is held at 0 and the path from the reset
port to the synchronizer is not a data path. On pass6 the same path passed
without repair, with less clock on the synchronizer. An OpenSTA session with
``constraints/shift.sdc`` and each run's FF SPEF, which resolves the
reference pin without the sign-off installation, reads the path at +16.3 ps
on pass6 (the flop clocked at 183.4 ps) and at -13.2 ps on pass7 (210.1 ps). The weakness is in the flow
of release 1.0 too, and a tree that delays the synchronizer more would show
it there.

Figures
-------

========================  ====================  ====================
Figure                    signoff_pass6         signoff_pass7
========================  ====================  ====================
setup, func, SS           +6.0 ps               +8.5 ps
hold, func, FF            +4.8 ps               +1.9 ps
hold, shift, FF           +4.8 ps               -21.6 ps (rst_core_n)
hold, shift, TT           +14.2 ps              -11.3 ps (rst_core_n)
setup, shift, SS          +891.1 ps             +955.5 ps
clock-pin slew            28.6 ps               52.2 ps
skew                      41.6 ps               53.8 ps
IR drop VDD / VSS         1.55% / 1.10%         1.57% / 1.09%
power                     65.4 mW               66.5 mW
utilization               60.4%                 60.4%
placed cells              123,350               123,848
========================  ====================  ====================

The project's own scripts after the command all passed, and ``make signoff``
failed on the command's verdict alone:

==================================  ===============================================
Script                              Result
==================================  ===============================================
tests/scan/run.sh, routed netlist   SCAN PASS
tests/xstate/run.sh, RTL            XSTATE PASS
tests/xstate/run.sh, synthesized    XSTATE PASS
flow/clock_latency.sh               PASS at SS, FF and TT; clk_core latest 346.6 ps
                                    at SS (bank 5), 228.6 at FF, 262.2 at TT;
                                    clk_fe 188.5, 123.0 and 144.7 ps
flow/check_final.tcl                0 misses, 60.4%, SLVT 1.2%
IR run at the floorplan             VDD 9.97 mV (1.42%), VSS 7.05 mV (1.01%), pass
==================================  ===============================================

The SRAM clock pins reach 346.6 ps at SS, 40 ps later than on pass6 and
3.4 ps inside the specification's 350 ps. The cause was not analysed.

Outcome
-------

The change to global placement (c31769b) was taken back by the next commit,
so the flow on the main line is again that of release 1.0, whose pass6
layout is signed off. The faster global placement can return once the flow
also repairs hold on the shift mode's reset paths, for example by a hold
repair in the clock tree stage with ``test_mode`` left free, as ``scan_en``
already is.

Pass 3: the frozen RTL with the flush-request register, to GDS
=============================================================

The RTL of commit 9c67333 was taken from synthesis to GDS with the stage
scripts of commits 29e85f8 to the commit of this record, in build/flow_gap
(the banks 0.528 um apart in each column), with the final database in
build/final. Synthesis is that of build/flow, which has the same inputs.

=========  ==========  ==========  ==========  ========  =========  ===========
stage      setup WNS   TNS (ps)    hold WNS    overflow  cells      time
           (ps, SS)                (ps, FF)
=========  ==========  ==========  ==========  ========  =========  ===========
synthesis  n/a         n/a         n/a         n/a       122,811    about 400 s
placement  +27.9       0           n/a         n/a       117,226    1,726 s
tree       +3.9        0           -14.1       n/a       132,083    901 s
global     +1.7        0           +9.9        0         132,813    1,365 s
route
detailed   n/a         n/a         n/a         n/a       n/a        2,465 s
route                                                                (12 threads)
=========  ==========  ==========  ==========  ========  =========  ===========

Figures up to global route are the stage scripts' own (estimated
parasitics, SS for setup and FF for hold). Placement is at 55.5% of the
core. The tree stage inserted 11,845 hold buffers, almost all at scan
inputs, and left -14.1 ps at FF (RSZ-0064); global routing's repair added
692 more and met hold with +9.9 ps. Global routing used 54% of M2, 39% of M3
and 31% of M4 with no overflow.

Detailed routing ended with no violation (DRT-0199, 0 violations after the
last pass, 815,704 um of wire, 22.6 GB peak on 12 threads); pass 1 ended
with six M4 spacing markers where the abutted banks met, which the bank
spacing removes. check_antennas found no net or pin violation.

The tree, from flow/clock_latency.sh on build/flow_gap/cts.odb (placement
parasitics, late arrivals with the 5% derate):

======  ========  =======  ========  =====  ============================
corner  min (ps)  mean     max (ps)  skew   SRAM clock pins (ps)
======  ========  =======  ========  =====  ============================
SS      278.5     293.1    331.6     53.1   312.3 to 331.6
FF      183.7     194.6    230.6     47.0   212.1 to 230.6
TT      216.3     228.3    264.8     48.5   246.1 to 264.8
======  ========  =======  ========  =====  ============================

clk_fe: 185.9 ps at SS, 115.4 at FF, 139.3 at TT.

After routing, flow/clock_latency.sh on build/final/final.odb (extracted
parasitics) gives clk_core 332.5 ps at SS (registers 329.0, SRAM clock pins
312.5 to 332.5), 233.6 at FF and 266.9 at TT, and clk_fe 186.8, 117.0 and
140.5 ps: PASS against 350 ps at every corner. tests/scan/run.sh on
build/final/final.v shifts all eight chains (SCAN PASS), tests/xstate/run.sh
passes on the synthesized netlist, and flow/check_final.tcl reports 62.2%
utilization, SLVT 976 of 132,813 cells (0.7%) and an outline of 235.17 by
158.22 um (aspect 1.486), with no miss.

The whole sign-off run on this layout is in runs/signoff_pass3.rst. The
picture is runs/pass3.png (flow/picture.tcl and flow/picture.py).

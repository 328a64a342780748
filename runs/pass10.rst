Pass 10
=======

Run pass10 takes RTL 65da47b, whose pencil unit solves the pencil in one of
eight orientations (runs/accuracy.rst), through the flow on eight threads
(twelve for detailed routing and the ECO stages). The stages up to the first
ECO ran on the flow scripts of pass9. The second ECO round ran three times,
at e3ae344, c29bb0f and 17f684c, and the final database, GDS and views come
from the last. ``make signoff SIGNOFF_ARGS=--record`` then found every stage
up to date and ran the sign-off of runs/signoff_pass10.rst.

The synthesized netlist has 131,527 cells and 16,880.0 um2 of cells, 2,731
cells and 324.4 um2 more than pass9. The first synthesis of the eight
orientations (2cecb5e) had 135,304 cells and 56.4% utilization at the
floorplan, over the floorplan check's 53 +- 3%. Taking the eight projections
one a cycle through one adder and comparator, and the steering-vector word
sums through one registered adder, brought the pencil unit from 45,433 to
42,096 cells in a generic Yosys mapping (39,800 at 8013418). The die is
pass9's 237.33 by 158.22 um, and the block starts at 55.1%.

Stages
------

================  =============  ===============  =========================================
stage             time           WNS / hold       notes
================  =============  ===============  =========================================
synthesis         351 s          n/a              131,527 cells, 16,880.0 um2
floorplan         9 s            n/a              die 237.33 by 158.22 um (1.5000:1),
                                                  core 233.01 by 153.90 um, 55.1%
global placement  2,197 s        n/a              -284.2 ps before repair
placement         81 s           -3.0 ps          126,850 cells, 58.0%; TNS -10.6 ps
clock tree        603 s          -0.1 / +3.7 ps   2,598 hold buffers, 640 clk_core and 4
                                                  clk_fe balancing buffers, 132,633 cells
global route      827 s          -2.1 / +8.3      0 overflow, 133,151 cells, 1,036,624 um
detailed route    2,075 s        n/a              0 violations, 804,031 um
ECO               1,355 s        -11.6 / +5.1     0 violations, 0 electrical misses
ECO round 2       1,137 s        +2.5 / +5.0      six cells sized up, one reset hold buffer
================  =============  ===============  =========================================

Slack at placement is with ideal clocks, at the tree and global route with
propagated clocks and estimated parasitics, and from the ECO stage on with
the flow's extraction. Hold is at FF.

ECO
---

On the flow's extraction of the routed database the block started at
-16.8 ps (TNS -75.8 ps) and a hold slack of 2.4 ps, with 18 electrical misses
at SS and 16 at FF::

  eco: before, 18 electrical misses at SS
  eco: before, worst setup slack -16.8 ps, tns -75.8 ps, worst hold slack 2.4 ps

After its repair, routing and extraction one endpoint still failed::

  eco: after, worst setup slack -11.6 ps, tns -11.6 ps, worst hold slack 5.1 ps

The path runs from ``gen_lane[0].u_lane.operand_valid`` to
``gen_lane[0].u_lane.product_sum[57]``, whose flop is clocked 57.5 ps before
the launching one. It passes a BUFx6f with 29 loads (58.7 ps) and then an
INVx1 of 80.3 ps. The second round at e3ae344 sizes only buffers, and no
buffer step gained. It then moved six repeaters of paths within 5 ps to the
centres of their loads, and the routed block came out worse::

  eco: after, worst setup slack -32.1 ps, tns -231.3 ps, worst hold slack 5.1 ps

The round now sizes every cell of a path within 5 ps up one drive step at a
time in its own family and Vt, and moves repeaters only on paths that still
fail (c29bb0f). On the first round's database and extraction it sized the
INVx1 to INVx3, an AND2x2 to AND2x4 and an AO22x1 to AO22x2 on the failing path,
and two buffers and one AND2 on paths within 5 ps, and moved nothing::

  eco_fix: after sizing, worst setup slack 4.7 ps, tns 0.0 ps, worst hold slack 5.1 ps
  eco: after, worst setup slack 0.2 ps, tns 0.0 ps, worst hold slack 5.0 ps

The sign-off of that database failed on one shift-mode hold path at FF,
-1.8 ps from ``rst_core_n`` to ``u_rst_core.hold_stage[0]``, whose flop is
clocked behind two balancing buffers. The flow's constraints are functional,
where ``test_mode`` switches that path off, so no repair of the flow sees it.
The round now puts a BUFx2 ahead of that flop's D pin (17f684c)::

  eco_fix: eco_reset_hold_buffer ahead of u_rst_core.hold_stage[0]$_DFF_P_/D
  eco: after, worst setup slack 2.5 ps, tns 0.0 ps, worst hold slack 5.0 ps

The layout picture is runs/pass10.png.

Pass 5
======

Run pass5 takes RTL 0b7e42c, with the synthesis hook of commit d07c4e1,
through the flow to GDS on eight threads (twelve for detailed routing and the
ECO). It follows the whole sign-off run on pass 4 (runs/signoff_pass4.rst).
Its changes, each at the cause that the run on pass 4 showed:

- the pencil unit's store request comes from a register (setup);
- reset joins three state-decoded counter clears (four-state run);
- flip-flops are neither merged nor renamed after ports in synthesis
  (runs/rtl_check.rst);
- a clock delay buffer that drives a group of registers stands at their
  centre and is a BUFx12 (clock slew at TT);
- the ECO stage repairs slew on the extracted parasitics, with a 20% margin,
  and runs between routing and the final database (slew, hold);
- the bump lattice puts a bump on every lattice row over a bank column that
  lacks one of its rail (IR).

Trials before the run
---------------------

The first attempt also gave the west region the pockets above and below the
west column, as three boxes, so that the parameter unit would stay east of the
channel (4,193 of its cells filled those pockets on pass 4). Global placement
then put 4,505 cells over the four west banks, because the placer takes a
region's bounding box and counts no fixed macro inside a region, and
detailed placement failed::

  [ERROR DPL-0036] Detailed placement failed.
  Error: place.tcl, 15 DPL-0036

The west region went back to the strip west of the column (commit 03204cc).
The second attempt, on the synthesized netlist of 0b7e42c, placed with
-72.6 ps before repair and +2.2 ps after it (118,557 cells, 55.9%). It was
stopped in the tree stage once the register comparison had found its cause
in synthesis, so that the layout and the RTL comparison come from one
netlist.

Stages
------

================  =============  ==============  ================================
stage             time           WNS / hold      notes
================  =============  ==============  ================================
synthesis         312 s          n/a             124,002 cells, 18,765 um2, 16,895 flops
global placement  1,998 s        -61.3 ps        before repair, ideal clocks
placement         66 s           +0.8 ps         118,574 cells, 55.5%
clock tree        502 s          +0.6 / +9.3 ps  1,601 hold buffers, 122,806 cells
global route      685 s          +0.3 / +6.1 ps  0 overflow, 123,047 cells
================  =============  ==============  ================================

Global route now meets setup, where pass 4 lost 45 ps there on the pencil
unit's bank request. Its worst path lies inside the parameter unit's
multiplier::

  Startpoint: u_param.operand_first[1]$_DFF_P_
  Endpoint: u_param.first_low_second_low[23]$_DFF_P_
                                    0.29   slack (MET)

The floorplan check (make check-floorplan) passes with 0 misses on gpl.odb.
The west strip holds all 8,477 cells of its units and the channel all 25,233.
The east units hold 94.6% of their cells east of the channel, and the rest
are parameter cells in the pockets beside the west column, as on pass 4.
``signoff run --early`` on gpl.odb passes lock, placement, exceptions,
constrained and sdc.

Distances from flow/distances.tcl on place.odb, longest per bank over all
eight banks:

==========================================  =====================  =====================
figure                                      pass 4                 pass 5
==========================================  =====================  =====================
bank read data to lane registers            74.7 to 114.0 um       75.1 to 111.4 um
loader registers to bank write data         42.8 to 159.7 um       54.8 to 153.7 um
==========================================  =====================  =====================

The tree stage ordered the chains by leaf (15,324 of 16,857 hops within one
leaf, 5,959 before) and inserted 1,601 hold buffers at a 10 ps margin.
Balancing put 42 delay buffers on clk_core (target 306.7 ps) and 3 on clk_fe
(190.8 ps). With placement parasitics at TT, the worst clock pin then read
62.4 ps, at the ICGx8DC copies of the ingress and FIFO gates, whose clk_fe
leaves drive 10 to 13 gate clock pins each. The ECO stage now gives such
leaves a BUFx24 (commit 0cf1921).

Routing and ECO
---------------

Detailed routing took 1,905 s on twelve threads and ended with 0 violations
and 778,514 um of wire. On the flow's extraction of route.odb the ECO stage
read a worst setup slack of -6.4 ps (TNS -20.7 ps), a worst hold slack of
+3.0 ps and 54 electrical misses at SS.

Its first two attempts stopped in the repair step. After the extracted slew
repair, the global-route estimate refused the changed netlist, and with the
changed nets routed globally first, the second slew repair could not build a
net's tree::

  [ERROR EST-0005] Run global_route before estimating parasitics for global routing.
  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_param._22977_/Y'
    and net 'u_param._07192_' at grid (117135, 153615): found route to 1 pins, expected 3

The stage now repairs setup and hold on the extracted parasitics as well
(commit ae7a023). In the third attempt, ten clk_fe leaves became BUFx24, the
slew repair found 45 violations and inserted 55 buffers on 43 nets, leaving no
electrical miss at SS or FF on the flow's extraction, setup repair swapped
the Vt of 3 cells at 8 endpoints, and hold repair inserted 8 buffers. 68 nets
lost their wires for rerouting, and 42 more whose wires end on a pin at the
edge of a routing tile.

After the ECO's incremental detailed routing (1,425 s for the stage, 0
violations, 778,685 um of wire), the flow's extraction read::

  eco: after, 0 electrical misses at SS
  eco: after, 0 electrical misses at FF
  eco: after, worst setup slack 10.3 ps, tns 0.0 ps, worst hold slack 1.6 ps

================  =============  ==============  ================================
stage             time           WNS / hold      notes
================  =============  ==============  ================================
detailed route    1,905 s        -6.4 / +3.0 ps  0 violations, 778,514 um (extracted)
ECO               1,425 s        +10.3 / +1.6    0 violations, 0 electrical misses
final             60.0%          n/a             123,110 cells, SLVT 0.7%
================  =============  ==============  ================================

The whole sign-off run on this database is runs/signoff_pass5.rst. It gave
the same setup and hold slack as the ECO's last report, and passed slack,
electrical, IR and the register comparison. The bank map of doc/bank_map.rst
was regenerated from the routed netlist: four detections and nine reports of
the RTL and of the netlist equal the model. ``make handoff`` built and read
back every view (func setup +10.3 ps and hold +28.6 ps on the netlist with
the SS SPEF).

Second ECO (pass5b)
-------------------

After the whole sign-off run found 73.4 ps of clock-pin slew at TT on one
clk_fe leaf (runs/signoff_pass5.rst), the ECO stage was run again on the same
route.odb with the leaf split of commits 3d177b4 and 314d6c6. It split four
clk_fe leaves::

  eco: clock leaf clknet_4_14__leaf_clk_fe split, 6 of 12 pins to clock_split_buffer_0
  eco: clock leaf clknet_4_15__leaf_clk_fe split, 6 of 12 pins to clock_split_buffer_1
  eco: clock leaf clknet_4_4__leaf_clk_fe split, 8 of 16 pins to clock_split_buffer_2
  eco: clock leaf clknet_4_8__leaf_clk_fe split, 6 of 13 pins to clock_split_buffer_3

The rest of the repair was as before (55 slew buffers on 43 nets, 7 hold
buffers). The stage took 1,386 s and routed with 0 violations and 778,708 um
of wire::

  eco: after, 0 electrical misses at SS
  eco: after, 0 electrical misses at FF
  eco: after, worst setup slack 10.3 ps, tns 0.0 ps, worst hold slack 5.1 ps

The database of this second ECO is called pass5b below and in the run table.

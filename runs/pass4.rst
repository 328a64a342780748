Pass 4
======

Run pass4 takes RTL 5b58ed0 through the flow of commit 00dd9ef to GDS on
eight threads (twelve for detailed routing), with the floorplan redrawn from
the data flow, the scan chains ordered by clock leaf after the tree, register
names kept through synthesis, a slew margin at global route and the large
clock gate's CLK pin reached on M2 only. The final database was written from
route.odb, before the ECO stage existed in the flow.

Floorplan
---------

On pass 3 the bank columns stood at about 18% and 84% of the core width with
the parameter unit between them, and the worst functional path of the
sign-off run went from the loader, west of the west column, to bank 6 in the
east column (-7.4 ps). The strips are now sized from their units' area: the
ingress, FIFO and loader in a 20.8 um strip west of the west column, the
lanes, store and sequencer in a 46.5 um channel between the columns, both
held by placement regions during global placement, and the parameter, pencil
and egress units east of the east column. clk_core enters at the middle of
the south edge.

Two trials on pass 3's netlist came first. With a region over the whole core
width the placer saw no room for the rest (GPL-0301, utilization 2313%),
because the scan swap had taken the new flops out of their groups. With the
west region over the west column, global placement put cells over the banks,
which it does not count inside a region, and 38 of them could not be
legalized (DPL-0036). The regions now hold no bank, and swapped flops join
their old group.

Distances from flow/distances.tcl, longest per bank over all eight banks:

==========================================  =====================  =====================
figure                                      pass 3 (place.odb)     pass 4 (place.odb)
==========================================  =====================  =====================
bank read data to lane registers            97.5 to 190.1 um       74.7 to 114.0 um
loader registers to bank write data         46.5 to 199.3 um       42.8 to 159.7 um
==========================================  =====================  =====================

The floorplan check holds the west strip (8,446 of 8,446 cells) and the
channel (25,124 of 25,124). The east units belong to no region: 94.4% of their
cells lie east of the channel, and 4,193 parameter cells filled the pockets
above and below the west column, which belong to neither region.

IR drop at the floorplan on the planned bumps (make ir-floorplan): VDD
10.90 mV (1.56%), VSS 6.72 mV (0.96%), against 9.48 and 7.20 mV on pass 3's
positions.

Stages
------

================  =============  ==============  ================================
stage             time           WNS / hold      notes
================  =============  ==============  ================================
synthesis         418 s          n/a             123,933 cells, 18,746 um2
global placement  2,664 s        -24.1 ps        before repair, ideal clocks
placement         126 s          +1.2 ps         118,594 cells, 55.8%
clock tree        859 s          +1.8 / +8.5 ps  1,888 hold buffers, 123,054 cells
global route      1,385 s        -43.4 / +9.3    0 overflow, 124,070 cells
detailed route    2,678 s        n/a             0 violations, 827,130 um, 22.5 GB
final and GDS     about 5 min    n/a             60.5% of the core, SLVT 0.6%
================  =============  ==============  ================================

The tree stage's hold repair inserted 1,888 buffers against 11,845 on pass 3,
after the chains were ordered by leaf (15,230 of 16,715 hops within one leaf,
5,982 before) and with the repair margin at 10 ps::

  scan order: hops within one clock leaf 5982 of 16715 before, 15230 after
  [INFO RSZ-0046] Found 1947 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1888 hold buffers.

Global route lost 45 ps against the tree stage on a path that pass 3 did not
have at the top of its report: from the pencil unit's state register through
its bank request and the store's write-data select to the banks of the east
column, with the select's fanout buffered to 48 loads::

  u_pencil.state[0]$_SDFFE_PP0P_/QN ... place2890/Y (BUFx5) 28 loads ...
  load_slew7342/Y (BUFx24) 48 loads ... u_store.gen_bank[7].u_ram/wd_in[55]
  -43.39   slack (VIOLATED)

The pencil unit now lies east of the east column, and its request is decoded
from its state in the same cycle in which the store selects the write data
of all eight banks. Detailed routing was started nonetheless, since the
session had no time for another placement, and its result was taken to a
whole sign-off run (runs/signoff_pass4.rst).

Own checks on the final database: clock_latency PASS (clk_core 331.9 ps at
SS, 233.6 at FF, 266.0 at TT; clk_fe 201.2, 134.8, 156.4), SCAN PASS on all
eight chains of final.v, check_final 0 misses (60.5%, SLVT 0.6%, 235.17 by
158.22 um), bank map: four detections and nine reports of the RTL and of the
routed netlist equal to the model.

What follows
------------

The pencil unit's bank request must reach the store from a register, or the
pencil unit must be placed against the channel, and the pockets beside the
west column belong in the west region. Neither was run.

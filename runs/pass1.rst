Pass 1: placement 3 to GDS
==========================

Placement 3 (RTL of commit 332c201, the clk_core pin still at the west end of
the channel) was taken through the clock tree, global routing, detailed
routing, fill and GDS with the stage scripts of commit cc054a3, in the folder
build/pass1, and the sign-off groups were run on it from a checkout of that
commit. It is the first pass to GDS at full size and serves to find what the
stages and sign-off need, not as the signed-off layout.

=========  ==========  ==========  ==========  ========  =====  =========  ============
stage      setup WNS   TNS (ps)    hold WNS    overflow  DRC    cells      time
           (ps, SS)                (ps, FF)
=========  ==========  ==========  ==========  ========  =====  =========  ============
tree       +2.2        0           -65.2       n/a       n/a    134,623    about 20 min
global     -0.4        -0.4        +5.1        0         n/a    138,745    38 min
route
detailed   n/a         n/a         n/a         n/a       6      138,745    87 min, 8
route                                                                      threads
=========  ==========  ==========  ==========  ========  =====  =========  ============

Slack at the tree and global route is the flow's own, with both corners
loaded, estimated parasitics, and scan_en free so that hold repair sees the
chains. The tree's insertion delay is in cts_trials.rst (SS 379 to 503 ps).

Hold repair is the cost of this pass. The tree inserted 13,185 hold buffers
and global routing 4,075 more, because the scan chains are stitched by
location across gate groups whose arrivals differ by up to 120 ps at SS, and
the loader's nested gates set a balancing target about 80 ps above the rest
of the tree. Hold repair at global route spent most of its 38 minutes on one
scan input (u_param.divide_quotient_a[1][77]/SI) at -35.3 ps.

.. code-block:: text

   [INFO RSZ-0046] Found 14119 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 13185 hold buffers.
   cts: worst setup slack 2.2 ps, tns 0.0 ps, worst hold slack -65.2 ps (FF)
   grt: worst setup slack -0.4 ps, tns -0.4 ps, worst hold slack 5.1 ps
   [INFO DRT-0199]   Number of violations = 46374.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 6.       (iteration 3 to 64)
   Viol/Layer          M4
   Metal Spacing        6

Global routing had no overflow, with M2 at 53% and M7 at 1.5% of its
capacity. Detailed routing came down to six M4 spacing markers in three
iterations and did not clear them in the remaining 61. All six lie on the
first read-data pin (rd_out[0]) of six banks, where the pin meets the
macro's obstruction at the bank edge:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:u_store.bank_rd\[320\] inst:u_store.gen_bank\[1\].u_ram
     bbox = (54.2260, 78.8640) - (54.2500, 78.9120) on Layer M4

The flow's own checks on the final database and netlist:

.. code-block:: text

   check_final: utilization 62.1% of the core (53% at the floorplan)
   check_final: pass  SLVT 3217 of 138745 cells (2.3%, 25% at most)
   check_final: pass  outline 234.36 by 157.68 um, aspect 1.486 (1.5, long side east-west)
   chain 0: 1306 flops, non-inverting, 1026 bits checked, pass
   chain 1: 2204 flops, non-inverting, 128 bits checked, pass   (chains 2 to 7 alike)
   SCAN PASS

The stage scripts needed three fixes on the way, each now in the flow:
filler_placement stops (DPL-0050) unless SLVT rows get SLVT fillers, so the
fill moved into the routing stage with fillers of both Vt; detailed_route no
longer takes layer limits (DRT-0509) and set_routing_layers sets them; and the
clock-gate split and bank clock buffers had to look their nets up by the
names that make_net returns.

The sign-off groups run on this pass are in signoff_pass1.rst.

Scan order by clock leaf
========================

Trial of flow/scan_order.tcl on the placed database of pass 3 (RTL 9c67333,
flow 523730d), with the tree stage of that flow run twice on four threads:
once unchanged and once with ``order_scan_chains`` called after the tree is
balanced and before repair.

Cause
-----

The chains were stitched at global placement, in a serpentine over 10 um
columns, before the clock gates were split into clusters of at most 24
registers. Successive flops then sat under different clock leaves, and each
direct QN to SI hop saw the skew between its two leaves. Hold repair at FF
inserted a buffer at nearly every such scan input::

  [INFO RSZ-0046] Found 11575 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 11845 hold buffers.

Fix
---

After the tree is built, the chains are re-stitched with the same flops: the
flops are grouped by the net at their clock pin, the groups are visited in a
serpentine over their centres, and each group is walked by nearest neighbour.
Chain 0 keeps the clk_fe flops and chains 1 to 7 share the clk_core flops
evenly, as before.

======================================  ===================  ==================
figure                                  unchanged            ordered by leaf
======================================  ===================  ==================
hold buffers inserted (RSZ-0032)        11,845               8,588
endpoints with hold misses (RSZ-0046)   11,575               8,049
logic cells after the stage             132,083              128,602
worst setup slack (SS)                  +3.9 ps              +2.1 ps
worst hold slack (FF)                   -14.1 ps             +14.4 ps
chain lengths, chain 0 / chains 1-7     1,311 / 2,204        1,311 / 2,204
hops within one clock leaf              5,707 of 16,731      15,211 of 16,731
flop-to-flop distance along the chains  53,202 um            37,660 um
clk_core latency at SS (rise)           157.1 to 331.6 ps    unchanged
======================================  ===================  ==================

The scan shift simulation (tests/scan) on the netlist of the ordered
database passed on all eight chains. The procedure stops with an error on a
flop of the wrong clock on a chain and on a scan_in port without a net; both
were run once to see it fail.

What remains
------------

About 5,000 of the remaining buffers were on hops within one leaf. Such a hop
has about 14.2 ps of hold slack at FF (QN 29.3 ps after the clock, against
4.9 ps of hold time and 10 ps of uncertainty), just under the tree stage's
15 ps repair margin. The margin was therefore lowered to 10 ps for the next
run, which keeps the difference between estimated and extracted wires
covered. 198 hops between leaves still had negative hold slack before
repair. The ordering between leaves does not yet consider their latencies.

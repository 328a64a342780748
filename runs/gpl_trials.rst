Global placement time
=====================

Global placement took 2,550 s of run pass6 and is most of the continuous
integration run. The stage (``flow/gpl.tcl`` of commit 42f2d09) was run again
on the power-grid database of pass6 with eight threads and a time stamp on
every line of its log. The trials below started from the same database, each
with four threads, and ran the placement stage (``flow/place.tcl``) after it.
The trials ran outside make from copies of the scripts, and none of them
changed a committed file.

Profile
-------

=====================================================  ==========
Step                                                   Time (s)
=====================================================  ==========
banks checked, clock domains, synchronizer search      60
scan swap, supply check, SDC                           80
Nesterov placement to the first timing round           40
first timing round: repair_design                      32
first timing round: rebuffering                        1,832
Nesterov placement to the second timing round          30
second timing round: repair_design and rebuffering     100
rest of the placement, chains, timing, database        33
total                                                  2,207
=====================================================  ==========

The timing rounds call the resizer's rebuffering on every net. In the first
round it removed 10,008 buffers and inserted 1,864, and its progress lines
show the time growing with the buffers removed, up to 590 s for one block of
11,300 pins::

   Iter   |    Area   | Removed | Inserted |   Pins
          |           | Buffers | Buffers  | Remaining
  101700  |     -2.7% |    8403 |     1518 |     12047
  113000  |     -3.1% |    9833 |     1819 |       747
   final  |     -3.2% |   10008 |     1864 |         0

The synthesized netlist holds 10,345 buffers (9,378 of them BUFx2), which
hierarchical synthesis leaves on nets that cross a module boundary. They
carry no function, and the first timing round removes nearly all of them.

Trials
------

===================================  ========  =================  ==================================
Trial                                gpl (s)   placement WNS      result
===================================  ========  =================  ==================================
pass6 stage (8 threads)              2,207     -6.7 ps (pass6)    118,163 cells
no timing-driven placement           280       -12.0 ps           124,005 cells, 57.1%; at global
                                                                  route -24.8 ps, TNS -284.5 ps,
                                                                  hold +2.9 ps, 131,209 cells and
                                                                  13.5% more wire than pass6
every buffer removed, no timing      218       -1,049.5 ps        ``scan_out[0]``; lanes -10.0 ps
driven placement
one timing round at 25% overflow     stopped   n/a                rebuffering as slow as before
                                                                  (67,800 pins done after 1,041 s)
every buffer removed, timing         404       -1,047.7 ps        ``scan_out[0]``; clk_core +1.1 ps,
driven placement                                                  117,351 cells, 55.6%
===================================  ========  =================  ==================================

Without timing-driven placement the stage is fast, but the netlist keeps the
synthesis buffers, and the design reaches global route 26 ps short with
8,400 more cells than pass6. One timing round alone is no faster, since the
rebuffering of that round does the same removals.

With the buffers removed first, both timing rounds took about 40 s each. The
one failing endpoint was ``scan_out[0]``, 1,048 ps late: the eight scan
outputs are tied low in the RTL, each through a buffer of its own, and with
those buffers gone all eight ports stood on one net. Stitching the chains
then left the last chain's output buffer driving all eight ports. The check
in ``flow/gpl.tcl`` had counted only the cell pins on a port's net, so it
passed.

Fix
---

Commit c31769b made ``flow/gpl.tcl`` remove every buffer that drives no port
ahead of global placement (10,336 of 10,345 on the pass6 netlist, checked in
a session of its own), and made the scan output check also fail when a
port's net holds another port. Run pass7 built the block with it, and global
placement took 429 s. Its sign-off failed on a hold path in the shift mode
that the flow never repairs (runs/signoff_pass7.rst), so the change was
taken back in the next commit until the flow repairs that path.

ECO trial on pass 3
===================

Trial of the post-route ECO stage (flow/eco.tcl) on a copy of the routed
database of pass 3 (RTL 9c67333), on four threads, with a machine load of
about 13 from other runs.

Cause
-----

All 92 slew misses of the whole sign-off run at SS lay on ten nets: six
placement repair buffers driving 14 to 58 loads and four x1 logic outputs
driving 80 to 118 um of wire. With placement or global-route parasitics they
read 131 to 278 ps, so no stage before routing saw them. Routed, they were
1.3 to 2.2 times their half-perimeter, 77% of it on M2 to M4.

============================  ======  ======  ====  ========  ==========  =====
net                           driver  fanout  HPWL  routed    estimated   routed
                                              (um)  (um)      slew (ps)   (ps)
============================  ======  ======  ====  ========  ==========  =====
u_pencil._22801_              AND3x1  6       90    118       278         385
net3977                       BUFx5   22      114   176       163         380
net6145                       BUFx5   45      67    99        247         361
net4011                       BUFx5   25      103   165       146         359
============================  ======  ======  ====  ========  ==========  =====

The first ECO run crashed in detailed routing ("Completing 100% with 4834047
violations", then signal 11): extract_parasitics rewrites the wires of the
database that it reads. Extraction now has a session of its own. The second
stopped ten minutes into detailed routing::

  [ERROR DRT-1231] Pin u_pencil.wide\[8\]\[20\]$_DFFE_PP_/SE does not have access point

on a scan-enable branch that the ECO had not touched. Its kept M2 wire ended
exactly on an edge of the router's first-pass tiles (x = 215.460 um), and all
access points of the pin lay in the next tile. The stage now removes the wires
of such nets (39 on this database) before routing.

Result
------

=============================  ==================  ==================
figure                         route.odb           eco.odb
=============================  ==================  ==================
slew misses SS / FF / TT       92 / 68 / 56        60 / 54 / 43
worst setup at SS              -7.4 ps             -7.4 ps
setup TNS at SS                -22.7 ps            -22.6 ps
worst hold at FF               +5.0 ps             +5.0 ps
router violations              0                   0
=============================  ==================  ==================

The repair inserted 13 slew buffers on 8 nets and 4 setup buffers and resized
48 cells. ``repair_design`` reported only 8 slew violations against the 60
that remained (for example gen_lane[1].u_lane.rotate_swap at 360.7 ps), and
the worst setup path did not move. Run times: extraction 1:55 (2.0 GB),
repair 5:11 (4.6 GB), routing 57:44 (23.2 GB), of which pin access took
23:47. The TT figures come from a separate one-corner session. The rerun
after a DRT-1231 stop has not been exercised in a real failure.

What follows
------------

The upstream cause is dealt with at global route: pass 4 repairs there with
a slew margin of 20%. The ECO's own repair settings need work before it
closes what remains. The stage has not yet run on pass 4.

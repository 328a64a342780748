Pass 6
======

Run pass6 takes RTL 4bcb6cc through the flow to GDS, with the flow of
commit 42f2d09. It follows the sign-off run on pass 5b
(runs/signoff_pass5b.rst), whose one open item was the four-state run on the
synthesized netlist. The RTL change makes the pencil unit's QR iteration
count the ``else`` branch of its clear. The stages through the first ECO were
built by ``make signoff`` from an empty build folder on a clean checkout of
4bcb6cc, on eight threads (twelve for detailed routing and the ECO). The
second ECO round (eco-fix) was added after that ECO, and the later stages
were built on 42f2d09. The flow scripts and constraints of the earlier stages
are the same in both commits, and their content stamps were up to date.

Before the layout, the bench passed 12 of 12 runs, and the four-state runs
passed on the RTL and on this run's synthesized netlist (XSTATE PASS, 7
reports, 0 unknown samples).

Stages
------

================  =============  ==============  ================================
stage             time           WNS / hold      notes
================  =============  ==============  ================================
synthesis         384 s          n/a             18,755 um2, 16,895 flops
floorplan         9 s            n/a             core 230.85 by 153.90 um, 53.2%
global placement  2,550 s        -16.2 ps        before repair, ideal clocks
placement         75 s           -6.7 ps         118,163 cells, 55.8%
clock tree        583 s          +1.5 / +9.9 ps  1,775 hold buffers, 122,581 cells
global route      760 s          +1.4 / +10.0    0 overflow, 147 hold buffers, 122,824 cells
detailed route    2,151 s        -31.8 / +3.9    0 violations, 792,919 um (extracted)
ECO               2,326 s        -38.8 / +4.8    0 violations, 9 slew misses at FF
ECO round 2       1,149 s        +6.0 / +4.8     0 violations, 0 electrical misses
================  =============  ==============  ================================

The core is 0.81 um narrower and 0.54 um lower than on pass 5, because the
floorplan sizes it from the synthesized area. signoff/bumps.toml was
regenerated for it by flow/bumps.py (commit 380da14), which moved the lattice
rows 0.27 um down. The IR run at the floorplan read 9.97 mV (1.42%) on VDD and
7.05 mV (1.01%) on VSS.

First ECO
---------

On the flow's extraction of route.odb the worst path went from a lane's bank
select to bank 0 (-31.8 ps, TNS -1,792.3 ps). Slew repair inserted 70 buffers
on 58 nets, setup repair swapped the Vt of 13 cells and upsized 2, and hold
repair inserted 14 buffers. The repair reported +11.6 ps, but it judges the
nets that it touches by a placement estimate. The incremental route stopped
once on a pin without access point and ran again without that net's wires::

  [ERROR DRT-1231] Pin u_fifo.memory\[762\]$_DFF_P_/D does not have access point
  eco: wires of net u_ingress.fifo_wdata[117] destroyed, as the last route stopped on it

After routing, the flow's extraction read::

  eco: after, 0 electrical misses at SS
  eco: after, 9 electrical misses at FF
  eco: after, worst setup slack -38.8 ps, tns -116.3 ps, worst hold slack 4.8 ps

Only three endpoints failed (lane 1's sum_fs, sum_ss and sum_ff bit 39). All
three paths run from the dot-kind register through two buffers at x = 115 to
118 um and a BUFx5 (place6824) that drives 29 loads at x = 81 to 87 um. The
BUFx5 stood 64 um from the centre of its loads, and the wire to the far load
took 204 ps::

     29   42.70   84.96   40.50  471.66 v place6824/Y (BUFx5_ASAP7_75t_L)
      3    3.60   41.13  204.37  676.03 v gen_lane[1].u_lane._11314_/Y (OA211x2_ASAP7_75t_SL)

The nine FF misses were scan enable pins of the pencil register file behind
one BUFx24 (wire8046) with 68 loads, up to 328.1 ps against 320 ps. At FF the
pin capacitance of the 68 loads is 81.3 fF against 69.8 fF at SS, and SS read
no miss.

Second ECO round
----------------

The new stage flow/eco_fix.tcl works on the first ECO's routed database and
its extraction. A buffer or inverter on a path with less than 5 ps of slack,
or driving a pin over the slew limit, that stands more than 20 um from the
centre of its loads moves to that centre. A repeater over the slew limit that
already stands among its loads gets a twin on its input net that takes the
far half of its loads. The route step of flow/eco.tcl then routes and
extracts the result::

  eco_fix: place6824 (BUFx5_ASAP7_75t_L, 29 loads) moved 64.0 um to the centre of its loads
  eco_fix: place6825 (BUFx10_ASAP7_75t_L, 2 loads) moved 54.9 um to the centre of its loads
  eco_fix: wire8046 (BUFx24_ASAP7_75t_L) split, 34 of 68 loads to eco_split_buffer_0
  eco: after, 0 electrical misses at SS
  eco: after, 0 electrical misses at FF
  eco: after, worst setup slack 6.0 ps, tns 0.0 ps, worst hold slack 4.8 ps

A first version of the round, with the move alone and the slew left to
repair_design, reached +6.1 ps but left the nine FF misses unchanged, since
repair_design inserted its one buffer on another net. Routing touched 6 nets
and ended with 0 violations and 788,826 um of wire.

The views stage read +6.0 ps setup at SS and -1.5 ps hold at FF without the
port drivers, which the hand-off views leave out (doc/integration.rst). The
whole sign-off run on this database is runs/signoff_pass6.rst.

Pass 9
======

Run pass9 takes RTL 5f636a5, whose pencil unit keeps its projection sums,
orientation weights and eigenvalues in ``clear_register`` so that the
four-state run of the synthesized netlist resolves them
(runs/xstate_netlist.rst), through the flow. Every stage was built by
``make signoff SIGNOFF_ARGS=--record`` from an empty build folder, on eight
threads (twelve for detailed routing and the ECO stages): the stages up to the
first ECO at commit 5f636a5, whose flow scripts are those of pass8, and the
second ECO round and everything after it at commit e3ae344, which changes that
round only. The sign-off of the same command is runs/signoff_pass9.rst.

The synthesized netlist has 128,796 cells and 16,555.6 um2 of cells, 495 cells
and 46.8 um2 more than pass8. The die is pass8's 237.33 by 158.22 um, and the
block starts at 54.2% instead of the specified 53%, because a die at 53% would
be 239.76 by 159.84 um (38,323 um2), over the limit of 37,600 um2.

Stages
------

================  =============  ===============  =========================================
stage             time           WNS / hold       notes
================  =============  ===============  =========================================
synthesis         352 s          n/a              128,796 cells, 16,555.6 um2
floorplan         9 s            n/a              die 237.33 by 158.22 um (1.5000:1),
                                                  core 233.01 by 153.90 um, 54.2%
global placement  2,202 s        n/a
placement         63 s           -5.2 ps          123,683 cells, 57.0%; TNS -18.8 ps
clock tree        477 s          -0.8 / +8.5 ps   2,245 hold buffers, 154 clk_core and 3
                                                  clk_fe balancing buffers, 128,547 cells
global route      788 s          -0.8 / +9.7      0 overflow, 306 hold buffers, 128,964
                                                  cells, 1,019,758 um
detailed route    2,129 s        n/a              0 violations, 792,201 um
ECO               1,309 s        -9.2 / +5.0      0 violations, 0 electrical misses
ECO round 2       1,133 s        +9.7 / +5.0      one BUFx2 sized up to BUFx6f, 129,058 cells
================  =============  ===============  =========================================

Slack at placement is with ideal clocks, at the tree and global route with
propagated clocks and estimated parasitics, and from the ECO stage on with
the flow's extraction. Hold is at FF.

ECO
---

On the flow's extraction of the routed database the block started at
-28.1 ps (TNS -673.5 ps) and a hold slack of -0.8 ps, with 58 electrical
misses at SS and 43 at FF, more than on pass8 (-26.1 ps, TNS -92.5 ps, none)::

  eco: before, 58 electrical misses at SS
  eco: before, worst setup slack -28.1 ps, tns -673.5 ps, worst hold slack -0.8 ps

Eight clk_fe tree buffers became BUFx24 and five clk_fe leaves were split.
Repair inserted 59 buffers for slew and capacitance, resized two cells and
inserted one buffer for setup, and inserted 27 hold buffers. After routing and
extraction the write-data pins of bank 3 still failed::

  eco: after, worst setup slack -9.2 ps, tns -116.4 ps, worst hold slack 5.0 ps

Each failing path runs from ``u_loader.u_transform.identity_phase`` through the
store's write-data select to ``u_store.gen_bank[3].u_ram/wd_in``, the bank at
the north end of the west column. Bank 3 is clocked at 261.5 ps, 30 ps before
the launching register, and the select passes a BUFx2 (``place3276``) with 11
loads and 28.9 fF at 143.6 ps of slew, then four more repeaters with 14 to 55
loads each.

The second round as it stood at 5f636a5 moved two of those
repeaters to the centres of their loads, 26.9 and 30.8 um, and the routed block
came out worse::

  eco: after, worst setup slack -44.4 ps, tns -2473.7 ps, worst hold slack 5.0 ps

On the first round's database with its extraction, sizing ``place3276`` up to
BUFx6f gave +35.0 ps at the bank's pins and +9.7 ps over the block, with hold
unchanged, and sizing the other four repeaters as well gave +78.0 ps. The
second round now sizes each buffer of a failing path up one drive step at a
time while its endpoint gains at least 0.5 ps and hold keeps its margin, and
leaves a sized buffer where it stands (8b5f2d1, e3ae344). On pass9 it sized
``place3276`` alone and moved nothing::

  eco_fix: place3276 BUFx2_ASAP7_75t_L to BUFx6f_ASAP7_75t_L, endpoint slack 35.0 ps, path to u_store.gen_bank[3].u_ram/wd_in[38]
  eco: after, 0 electrical misses at SS
  eco: after, 0 electrical misses at FF
  eco: after, worst setup slack 9.7 ps, tns 0.0 ps, worst hold slack 5.0 ps

The final block has 129,058 logic cells, 974 of them SLVT (0.8%).

The layout picture is runs/pass9.png.

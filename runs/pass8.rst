Pass 8
======

Run pass8 takes RTL 1163b20, whose pencil unit solves the pencil in one of four
orientations, through the flow of the same commit, whose die is the 1.5:1
outline (floorplan of f2a16bd and 020bff2). Every stage was built by
``make gds views`` from an empty build folder on a clean checkout of 1163b20,
on eight threads (twelve for detailed routing and the ECO stages), and the
sign-off ran on later commits that change no RTL or flow script
(runs/signoff_pass8.rst). No script or constraint of the stages after the
floorplan differs from pass 6.

The synthesized netlist has 128,301 cells and 16,508.8 um2 of cells, 505 um2
more than pass 6, nearly all of it in the pencil unit (the orientation weights,
the orientation pass and the octant reduction of a ratio). At 53% utilization
that would need a die of 239.76 by 159.84 um (38,323 um2), over the limit of 37,600 um2, so the
floorplan lowered the core by row pairs until the die fit, and the block starts
at 54.1% instead of 53%.

An earlier attempt at 45e34eb, whose weights were sums of squares, synthesized
to 16,794 um2 and a die of 240.57 by 160.38 um (38,583 um2). It was stopped at
the power grid, and the weights and the exchanged pivot read were made smaller
(020bff2, then 1163b20).

The flow is otherwise that of release 1.0, so global placement still spends
most of its time removing the hierarchy buffers of synthesis
(runs/gpl_trials.rst).

Stages
------

================  =============  ===============  =========================================
stage             time           WNS / hold       notes
================  =============  ===============  =========================================
synthesis         431 s          n/a              128,301 cells, 16,508.8 um2
floorplan         11 s           n/a              die 237.33 by 158.22 um (1.5000:1),
                                                  core 233.01 by 153.90 um, 54.1%
global placement  2,747 s        n/a
placement         86 s           -5.4 ps          123,177 cells, 56.9%; TNS -17.4 ps,
                                                  lane dot-product sums
clock tree        697 s          +1.2 / +9.0 ps   1,973 hold buffers, 184 clk_core and 4
                                                  clk_fe balancing buffers, 127,943 cells
global route      1,333 s        +0.8 / -10.4     0 overflow, 636 hold buffers, 128,711
                                                  cells, 1,036,607 um
detailed route    2,844 s        n/a              0 violations, 805,306 um
ECO               2,386 s        +10.7 / +3.9     0 violations, 0 electrical misses
ECO round 2       1,291 s        +10.7 / +3.9     nothing to move or split
================  =============  ===============  =========================================

Slack at placement is with ideal clocks, at the tree and global route with
propagated clocks and estimated parasitics, and from the ECO stage on with
the flow's extraction. Hold is at FF.

ECO
---

On the flow's extraction of the routed database the block started at
-26.1 ps (TNS -92.5 ps) and a hold slack of -11.3 ps, with no slew or
capacitance miss::

  eco: before, worst setup slack -26.1 ps, tns -92.5 ps, worst hold slack -11.3 ps

The worst path runs from ``gen_lane[1].u_lane.dot_kind[0]`` through a 34-load
buffer into the carry chain of ``sum_ff[39]``, in the lane, whose RTL is that
of pass 6. Eight clk_fe tree buffers became BUFx24 and six clk_fe leaves were
split. Setup repair resized four cells, inserted one buffer and swapped one
pin (-26.1 ps to +7.5 ps before routing), and hold repair inserted 64
buffers. The incremental route stopped once on a pin without an access point
on ``u_param._03767_``, and the flow's second attempt without that net's wires
routed clean. After routing and extraction::

  eco: after, 0 electrical misses at SS
  eco: after, 0 electrical misses at FF
  eco: after, worst setup slack 10.7 ps, tns 0.0 ps, worst hold slack 3.9 ps

The second round found no repeater to move and none over the slew limit, and
its route changed no net. The final block has 128,817 logic cells, 930 of
them SLVT (0.7%).

Outline check
-------------

``flow/check_floorplan.tcl`` and ``flow/check_final.tcl`` now hold the die to
1.5 times its height within one site. Run on a copy of this floorplan with the
die cut to pass 6's 235.17 by 158.22 um, both report the miss, and on the
floorplan itself both pass::

  check_floorplan: MISS  outline 235.170 by 158.220 um, aspect 1.4863 (1.5 to one site)
  check_final: MISS  outline 235.170 by 158.220 um, aspect 1.4863 (1.5 to one site, long side east-west)
  check_floorplan: pass  outline 237.330 by 158.220 um, aspect 1.5000 (1.5 to one site)

The layout picture is runs/pass8.png.

Pass 7
======

Run pass7 takes RTL 4bcb6cc, the RTL of pass 6, through the flow of commit
c31769b, which removes the synthesis buffers ahead of global placement
(runs/gpl_trials.rst). Its sign-off failed (runs/signoff_pass7.rst), and the
change was taken back in the next commit. Every stage was built by ``make signoff`` from an
empty build folder on a clean checkout of c31769b, on eight threads (twelve
for detailed routing and the ECO stages). No other script or constraint
differs from pass 6.

Stages
------

================  =============  ==============  =========================================
stage             time           WNS / hold      notes
================  =============  ==============  =========================================
synthesis         394 s          n/a             as pass 6
floorplan         9 s            n/a             core 230.85 by 153.90 um, 53.2%
global placement  429 s          -14.1 ps        before repair, ideal clocks; 10,336
                                                 synthesis buffers removed
placement         75 s           +22.5 ps        117,312 cells, 55.6%
clock tree        716 s          +1.7 / +9.4 ps  2,377 hold buffers, 122,914 cells
global route      860 s          -3.8 / +10.0    0 overflow, 231 hold buffers, 123,281 cells,
                                                 975,411 um
detailed route    2,311 s        -6.8 / +0.7     0 violations, 755,749 um (extracted)
ECO               1,577 s        +8.5 / +1.9     0 violations, 0 electrical misses
ECO round 2       1,384 s        +8.5 / +1.9     nothing to move or split; 21 nets at tile
                                                 edges rerouted
================  =============  ==============  =========================================

Against pass 6, global placement took 429 s instead of 2,550 s. The placement
stage ended 29 ps better, global routing used 3.4% less wire, and detailed
routing 4.2% less. The clock tree stage inserted 2,377 hold buffers where
pass 6 inserted 1,775, so the routed block ends with about as many cells as
pass 6.

ECO
---

On the flow's extraction of the routed database, the block started at
-6.8 ps (TNS -52.8 ps) with 47 slew misses at SS and 39 at FF::

  eco: before, 47 electrical misses at SS
  eco: before, 39 electrical misses at FF
  eco: before, worst setup slack -6.8 ps, tns -52.8 ps, worst hold slack 0.7 ps

Seven clk_fe tree buffers became BUFx24, five clk_fe leaves were split, 47
buffers were inserted on 35 nets for slew, two cells changed Vt and 25 hold
buffers were inserted. After the incremental route the extraction read::

  eco: after, 0 electrical misses at SS
  eco: after, 0 electrical misses at FF
  eco: after, worst setup slack 8.5 ps, tns 0.0 ps, worst hold slack 1.9 ps

The second round found no repeater to move and none over the slew limit.
Its incremental route still rerouted the 21 nets whose wires end on pins at
tile edges, and took 23 minutes for it.

The layout picture is runs/pass7.png.

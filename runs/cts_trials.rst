Clock tree trials on placement 3
================================

The first clock trees were built on placement 3 (RTL of commit 332c201) with
only the tree stage varied, each in a scratch session that built the tree,
estimated the parasitics from placement with the clock wires at M5 resistance,
and reported the propagated latency at the SS corner with the functional
constraints (5% late derate included). The eight SRAM clock pins were taken
off the net before the tree in every trial. The aim is the specification's
350 ps of insertion delay on both clocks with a skew that hold repair can
absorb.

================================  ===========  ===========  ====================================
tree                              clk_core     clk_core     note
                                  min (ps)     max (ps)
================================  ===========  ===========  ====================================
stock, BUFx4-12 LVT, balanced     266          698          max at a bank hung on a far leaf
SLVT buffers, x4 gates, port      361          495          builder adds up to 11 delay buffers
buffer, balanced
as above, gates split at 300      354          584          the nested loader gates set the target
sinks, balanced
split, not balanced               221          491          raw depth: loader 491, others near 420
split, clk_core pin moved to the  172          445          raw depth without the loader about 360
channel centre, not balanced
as above, builder balancing       298          528          the builder overshoots its own target
as above, own balancing           279          444          skew from the loader's nested gates
================================  ===========  ===========  ====================================

Three causes stand out.

The clock port drove the whole top of the tree. With the constraints' BUFx2
driver model the port net carried 31 fF and took 136 ps before the root
buffer. A BUFx16f at each clock port cut the port stage to about 25 ps. The
clk_core pin also sat at the west end of the channel, 60 um from the middle,
and now enters at the channel's centre (flow/pins.tcl).

The parameter and pencil units each have one clock gate over about 5,000
registers, whose subtrees were six buffer levels deep. Each gate is now split
into copies of at most 300 registers, placed at their clusters
(flow/gate_split.tcl), which leaves two to three levels below each gate.

The loader's beat, field and transform gates were clocked from the loader's
own gated clock. The tree builder treats a gate below a gate as a sink of
the first subtree, so those registers were about 80 ps later than any other
and set the balancing target. The RTL now clocks every gate from the root
clock with the loader's enable folded into the inner enables, which is the
same function.

The tree builder's own balancing inserted 78 delay buffers and still ended
88 ps above the deepest unbalanced branch, so the tree is now built with
-no_insertion_delay and balanced by flow/clock_balance.tcl. Each clock gate
with its registers, and the registers on each net of the ungated tree, form
one group, and every group is delayed at its entry to the latest group's mean
arrival, in two rounds.

Pass 1 (placement 3 taken through this tree, the old loader included) gave
the following at the tree stage, from flow/clock_latency.sh on
build/pass1/cts.odb after setup and hold repair:

======  ========  ========  ========  ========
corner  min (ps)  mean      max (ps)  skew
======  ========  ========  ========  ========
SS      379.3     477.3     502.8     123.5
FF      255.4     313.2     337.1     81.7
TT      298.2     370.4     392.3     94.1
======  ========  ========  ========  ========

The SRAM clock pins were within 14 ps of each other at every corner. Hold
repair at the tree inserted 13,185 buffers and left -65.2 ps at FF, because
the scan chains, stitched by location across gate groups, see the 120 ps of
skew. Setup was met (+2.2 ps).

Not yet run: the tree on the new RTL with the unnested loader gates.

Trials on pass 2's placement
----------------------------

Pass 2's tree missed 350 ps at SS by 56 ps. The trials below started from
pass 2's placement (build/flow/place.odb of RTL 501f962, 116,847 cells) in
scratch sessions that took cts.tcl up to the balancing. Figures are from
flow/clock_latency.sh at SS (placement parasitics, clock wires at M5, late
arrivals with the 5% derate), on the raw tree and after balancing.

The balancing was rewritten first. The old one put floor((target - mean) /
20 ps + 0.5) delay buffers ahead of each group at once, but the first buffer
ahead of a gate adds 40 to 57 ps and each later one about 15 ps, so groups
overshot the target by up to 50 ps and set a new, later one. The new
flow/clock_balance.tcl adds one buffer a group a round, only where the
group's mean lies below the target by at least the step that its previous
buffer gave (40 ps before the first), for up to eight rounds, and caps the
target at 320 ps.

=====  =============================  ==========  ==========  ==========  =====================
trial  gates and tree below them      raw max     balanced    balanced    note
                                      (ps)        max (ps)    skew (ps)
=====  =============================  ==========  ==========  ==========  =====================
a      ICGx4, split at 300, subtree   357.1       357.8       54.1        SRAMs pushed to 357.8
b      ICGx4, split at 40, subtree    357.0       404.0       100.3       first step 30 ps,
                                                                          overshoot
c      ICGx4, split at 100, subtree   359.9       366.0       58.2
d      ICGx4, split at 24, no         351.2       356.1       50.6        ICGx4 drives its
       subtree                                                            registers
e      ICGx8DC, split at 40, no       336.7       344.1       52.3        72 ps GCLK slew at SS
       subtree                                                            on 43 fF
=====  =============================  ==========  ==========  ==========  =====================

With a subtree below each gate, splitting the gates smaller moved the delay
from below the gates to the top of the tree, and the raw maximum stayed near
357 ps. Building the tree on the two port nets only (clock_tree_synthesis
-clk_nets), so that each gate copy drives its registers without buffers,
removed two buffer levels from every gated branch. The SRAMs then arrived
last: their clock pins take 25 fF, and the BUFx4 at each took 80 ps.

Trial f took the strongest gate, ICGx8DC, split at 24 registers, and a
BUFx16f at each SRAM clock pin. The balancing's first measure read a latest
pin of 312.9 ps and group means of 262 to 305 ps, and it added 62 buffers
for clk_core. Hold repair then inserted 11,411 buffers and left -25.4 ps at
FF, and 47 register clock pins were over the 60 ps clock slew limit at TT
(worst 95.9 ps). The worst was behind a gate copy with 23 registers on
34.8 fF, because the split cut the gate's sinks into a grid of columns and
rows with equal counts, which gives long clusters where a gate's registers
are spread over much of the core. flow/gate_split.tcl now bisects the sinks
at the median of the longer side of their bounding box until no part holds
more than 24, which gives compact clusters.

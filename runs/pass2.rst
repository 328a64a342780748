Pass 2: the frozen RTL to global route
======================================

The RTL of commit 501f962 (ingress state reset, pencil clears, loader gates off
the gated clock) was synthesized and placed with clk_core entering at the
middle of the channel, and taken through the clock tree and global routing
with the stage scripts of that commit, in build/flow.

=========  ==========  ==========  ==========  ========  =========  ===========
stage      setup WNS   TNS (ps)    hold WNS    overflow  cells      time
           (ps, SS)                (ps, FF)
=========  ==========  ==========  ==========  ========  =========  ===========
synthesis  n/a         n/a         n/a         n/a       122,584    393 s
placement  +28.4       0           n/a         n/a       116,847    2,715 s
tree       +9.4        0           -21.3       n/a       133,799    1,065 s
global     +0.4        0           +8.0        0         136,488    2,547 s
route
=========  ==========  ==========  ==========  ========  =========  ===========

Placement is at 55.8% of the core and passes the floorplan check with no miss
and ``signoff run --early`` (lock, placement, constrained, exceptions, sdc).

Without the loader's nested gates the tree is balanced to 37 ps of skew, and
flow/clock_latency.sh on build/flow/cts.odb (placement parasitics, late
arrivals with the 5% derate) gives:

======  ========  =======  ========  =====  ============================
corner  min (ps)  mean     max (ps)  skew   SRAM clock pins (ps)
======  ========  =======  ========  =====  ============================
SS      368.4     386.1    405.6     37.2   383.7 to 401.9
FF      234.1     249.8    273.7     39.7   233.3 to 252.7
TT      280.6     297.0    319.0     38.3   285.9 to 304.4
======  ========  =======  ========  =====  ============================

FF and TT meet the specification's 350 ps, and SS misses it by 56 ps. The
balancing's first round aimed at 340.4 ps, the latest group's mean, but its
buffers slowed that group by about 57 ps, and the second round chased the new
latest group to 397.6 ps. The latest path runs through three balancing
buffers ahead of a parameter-unit gate, which a tree balanced to its first
target would not have:

.. code-block:: text

   clock_balance: clk_core target 340.4 ps, 120 groups, 357 buffers added
   clock_balance: clk_core target 397.6 ps, 120 groups, 385 buffers added
    156.35 ^ clkbuf_2_1_0_clk_core/Y (BUFx16f_ASAP7_75t_SL)     9 loads, 72.7 fF
    220.31 ^ clkbuf_leaf_10_clk_core/Y (BUFx16f_ASAP7_75t_SL)
    277.66 ^ clock_delay_clk_core_2097970/Y (BUFx2_ASAP7_75t_SL)
    301.89 ^ u_param_u_clock_gate_u_icg_split_2/GCLK (ICGx4_ASAP7_75t_L)
    405.57 ^ u_param.divide_quotient_a[1][77]$_DFF_P_/CLK

The flow now keeps the first round's target (commit 33b42dd). A trial of that
on this placement showed the second round's latest group at 397.6 ps again
before it was stopped, so the slower group comes from the first round's
buffers themselves, most likely the load they add to shared upper nets such
as the 72.7 fF on clkbuf_2_1_0. That is the next work on the tree.

Hold repair at the tree inserted 12,221 buffers for 12,515 endpoints, almost
all scan inputs, whose chains are stitched by location across the gate
groups. Global routing then met setup and hold with margin of under 10 ps.

Not run: detailed routing. It was started twice and stopped, once to leave
memory to pass 1's router and once to leave it to pass 1's sign-off groups,
because two routers of this size need about 42 GB together on a 47 GB
machine.

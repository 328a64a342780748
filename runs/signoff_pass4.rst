Sign-off on pass 4
==================

One whole ``signoff run signoff/swale_doa.toml --record`` on the final
database and GDS of run pass4 (RTL 5b58ed0, flow 00dd9ef) and its synthesized
netlist, in both modes at SS, TT and FF, 29 minutes. Verdict::

  SIGNOFF FAIL swale_doa (not signed off): 22 passed; failed: ir, drc, clocks;
  open: rtl, slack, electrical

drc failed only on its stale pending row: the deck found no V1.S.2 marker in
its 77 windows, so the large clock gate's pin access change removed the two
markers of pass 3. The row is removed and drc was not run again.

====================  ================================  ================================
item                  pass 3 (9c67333)                  pass 4 (5b58ed0)
====================  ================================  ================================
setup func SS         -7.4 ps, 7 endpoints              -73.9 ps, 83 endpoints
setup shift SS        -4,478 ps (reset bypass)          met
hold func/shift FF    +0.9 ps                           -4.0 ps, 11 scan hops
slew SS (pins over)   92, worst 0.386 ns                28, worst 0.351 ns
clock slew TT         met (29.2 ps)                     70.1 ps at 9 clk_fe pins
DRC V1.S.2            2 markers                         none
rtl registers differ  3,718 of 13,536                   1,781 of 16,782
rtl macro inputs      584 of 592 differ                 pass
IR drop VDD / VSS     1.52% / 1.18%                     2.17% / pass
power                 65.7 mW                           65.6 mW
crossings, equiv,     pass                              pass
lvs, gatesim 24/24
====================  ================================  ================================

The tool's own lines for the misses::

  fail setup/func/SS: -0.073915 ns (at least 0), u_pencil.state[0]$_SDFFE_PP0P_/QN to u_store.gen_bank[7].u_ram/wd_in[60]; 83 of 35292 endpoints miss, by 2.982 ns in all
  fail hold/func/FF: -0.00397 ns (at least 0), u_pencil.top_value[3][21]$_DFFE_PP_/QN to u_pencil.top_value[3][20]$_DFFE_PP_/SI; 11 of 35281 endpoints miss, by 0.02031 ns in all
  fail slew/func/SS: 28 pins over; worst u_pencil._40951_/A 0.3513 ns (at most 0.32)
  fail drop/VDD: 2.1711 % (at most 2), 15.2 mV at u_store.gen_bank[2].u_ram (33.362, 90.192)
  fail slew/func/TT: 70.101 ps (at most 60), u_ingress.drop$_SDFFE_PP0P_/CLK; 9 of 16753 pins over
  fail registers: 1781 of 16782 registers' next states differ from the RTL

Causes, as far as read:

- Setup: the pencil unit's bank request, decoded from its state, reaches the
  store's write-data select of all eight banks in one cycle, and the pencil
  unit now lies east of the east column (runs/pass4.rst).
- Hold: direct scan hops within one clock leaf, after the tree stage's hold
  margin was lowered from 15 to 10 ps. 4 ps is the difference between the
  estimated and the extracted wires on these hops.
- IR: the west column moved west, away from the planned VDD bumps. The bump
  points in signoff/bumps.toml were not regenerated for this floorplan.
- Clock slew: clk_fe leaves in the west strip, not traced.
- rtl: module outputs driven by a flop through a plain assign take the port's
  name in hierarchical synthesis, and u_fifo.memory differs with equal names.

The shift mode's reset paths, the repeated front-end reset and the V1 markers
of pass 3 are closed. Own checks of the same database are in runs/pass4.rst.
The four-state run with traffic failed on the synthesized netlist (unknown
out_valid from 292,824 ps, signoff/pending row xstate_traffic) and passed on
the RTL.

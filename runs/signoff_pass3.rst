Sign-off on pass 3: one whole run
=================================

``signoff run signoff/swale_doa.toml --record`` (signoff 1.6d) ran every
group in both modes at SS, TT and FF on the pass 3 layout (RTL 9c67333,
build/final), in 31 minutes, and wrote runs/signoff.csv. The verdict line:

.. code-block:: text

   SIGNOFF FAIL swale_doa (not signed off): 22 passed; failed: crossings, routing, drc, record; open: rtl, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Passed: lock, size, placement, structure, design, grid, bench, coverage
(99.3% of lines, 98.7% of branches), equiv, parasitics, corners, lvs,
macros, exceptions, clocks, constrained, sdc, gatesim (24 of 24), power
(65.7 mW), mutants (28 of 30, 18 of 20 in control), ir (1.52% VDD, 10.6 mV;
1.18% VSS, 8.25 mV) and goals (51,672 cycles). clocks: clock pin slew at TT
29.2 ps at most (60), port registers within 17.7 ps of the mean at SS.

crossings, routing and record failed only because their rows in
signoff/pending had nothing left to hold open: each says "nothing fails
under the pending row ...: remove the row". Crossings found the flush
request now leaving its own register; routing had no marker. The rows are
removed. The record check's file was written by this run.

The failures and open items:

.. code-block:: text

   fail rule/V1.S.2: 2 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (95.79, 47.89) in swale_doa, (180.25, 68.41) in swale_doa; stock blocks have none
   fail setup/func/SS: -0.007442 ns (at least 0), u_loader.u_transform.identity_phase$_SDFFE_PP0P_/QN to u_store.gen_bank[6].u_ram/wd_in[10]; 7 of 35360 endpoints miss, by 0.02266 ns in all
   fail setup/shift/SS: -4.4783 ns (at least 0), rst_core_n to u_ingress.u_core_rst_sync.stage[0][0]$_DFF_P_/D; 1 of 35360 endpoints miss, by 4.478 ns in all
   fail output_setup/shift/SS: -0.61362 ns (at least 0), rst_core_n to out_data[39]; 67 of 75 endpoints miss, by 37.31 ns in all
   fail slew/func/SS: 92 pins over; worst place4112/A 0.3855 ns (at most 0.32), u_pencil._43559_/A1 0.38 ns (at most 0.32)
   fail registers: 3718 of 13536 registers' next states differ from the RTL: u_loader.beat_data[0], ...
   fail macros: 584 of 592 macro inputs differ from the RTL: u_store.gen_bank[7].u_ram/addr_in[0], ...

Functional setup misses by 7.4 ps at SS on seven endpoints at the bank
write data; hold is met at every corner (+0.9 ps worst). In shift mode the
core reset's test-mode bypass reaches the clk_fe synchronizer and the egress
output gating without a register, and the 5 ns input and output budgets of
every shift port leave no time for either path; that needs an RTL change.
Slew after routing is down from 346 pins (worst 1.30 ns) on pass 1 to 92
(worst 0.386 ns), since the tree stage gives each tie load its own tie cell;
the flow does not repair slew after detailed routing. Every port now has a
buffer. The two V1 markers were found by the deck in 77 of 384 windows and
not by the router. The rtl comparison still leaves about 3,300 registers
unpartnered on each side although layout and RTL are of the same commit, so
the layout's age is ruled out; synthesis's renaming remains the likely
cause, not yet shown.

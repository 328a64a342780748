Sign-off groups on pass 1
=========================

The sign-off command was run on the routed layout of pass 1 (RTL of commit
332c201, flow of commit cc054a3) from a checkout of that commit, one group at a
time and side by side, each with its own output folder (``signoff run
signoff/swale_doa.toml --only GROUP``). No whole run was made: the groups
were started once the GDS existed and all of them finished, in 8 to 33
minutes each. The configuration had no [[crossing]] entries yet,
so the logic group's crossings check was repeated with the entries now in
signoff/swale_doa.toml.

=========  ===========  ======================================================
group      check        result
=========  ===========  ======================================================
function   design       pass
function   bench        pass, 12 runs, detection_cycles 51,672
function   coverage     pass, 99.5% of lines, 99.0% of branches
function   gatesim      pass, 24 of 24 (synthesized and final netlists, three
                        random starts and all ones)
function   mutants      pass, 28 of 30 and 18 of 20 in control logic
logic      size         pass, 122,131 synthesized cells, 112,024 logic cells
logic      structure    pass
logic      equiv        pass (scan_en = 0, test_mode = 0; scan_out not
                        compared)
logic      crossings    fail: the loader's flush-request synchronizer takes a
                        decode of three ingress state bits, which can glitch
                        (7 of 8 items pass with the entries)
logic      rtl          fail: 3,685 of 13,552 registers and 584 of 592 SRAM
                        inputs differ, with 3,348 RTL registers and 3,316
                        netlist registers left without a partner
layout     placement    pass
layout     macros       pass
layout     grid         pass
layout     power        pass (SRAM power from power.macro_mw, an estimate)
layout     ir           pass, 1.43% VDD and 1.13% VSS at 58.5 mW
layout     routing      fail: 6 M4 spacing markers at rd_out[0] of six banks
layout     antenna      not applicable, the kit has no antenna rules
decks      drc          pass, 0 markers in rules that stock blocks keep; the
                        deck ran on 77 of 384 windows
decks      lvs          pass (metal and vias traced to the cells' pins; the
                        SRAMs are black boxes)
timing     corners      pass
timing     parasitics   pass
timing     clocks       pass: latency 431 ps at SS (midway between early and
                        late), skew 122 ps, port skew 93 ps, clock slew 39 ps
timing     sdc          pass
timing     constrained  pass
timing     exceptions   pass
timing     slack        fail, 35 of 45 items
timing     electrical   fail, 6 of 13 items
project    lock         pass
project    goals        fail in a project-only run, which measures no figure
project    record       fail, no runs/signoff.csv and no figures
=========  ===========  ======================================================

The slack failures, from the command's own lines:

.. code-block:: text

   fail setup/func/SS: -0.001874 ns, u_pencil._52267_/QN to u_loader.u_transform.identity_phase$_SDFFE_PP0P_/D; 1 of 33966 endpoints miss
   fail setup/shift/SS: -4.6528 ns, rst_core_n to u_ingress.u_core_rst_sync.stage[0][0]$_DFF_P_/D; 1 of 33966 endpoints miss
   fail output_setup/shift/SS: -0.59316 ns, rst_core_n to out_data[35]; 67 of 75 endpoints miss
   fail removal/shift/SS: -0.085769 ns, rst_core_n to u_rst_core.sync_stage[0]$_DFF_PN1_/SETN; 4 of 4 endpoints miss

Functional mode misses setup by 1.9 ps on one endpoint at SS and meets hold
at every corner. The shift mode's misses all start at rst_core_n: with
test_mode high the core reset goes straight from the port to the registers
and, through the output gating, to out_data, so a 5 ns input delay and a
5 ns output delay leave nothing for the path. It also reaches the clk_fe
reset synchronizer, which the shift constraints time against clk_fe as if
synchronous. The shift constraints need the core reset's own bounds there.

The electrical failures are 346 pins over the 0.32 ns slew limit at SS (the
worst, 1.30 ns, inside the parameter unit's second divider), the same pins in
the shift mode, and 72 input ports that meet logic without a buffer. The
flow repairs slew at the tree and global route but not after detailed
routing, and it does not buffer the ports.

The rtl check compares the routed netlist with the RTL register by register.
About a quarter of the registers on each side have no partner. The likely
cause is that synthesis renames them, which leaves their cones unmatched, but
that is not yet shown and the failures may also hide a real difference. The
proof between the synthesized and the routed netlist (equiv) passes. The
synthesis script does not yet keep register names.

The early sign-off run on pass 2's placement passed lock, placement,
constrained, exceptions and sdc.

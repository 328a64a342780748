Swale-DOA integration
=====================

Swale-DOA is handed to chip integration as a hard block on ASAP7. It holds
its own clock trees for clk_core (850 MHz) and clk_fe (600 MHz), eight
fakeram7_128x64 SRAMs, scan chains on both clocks and a power mesh up to M9.
The ports, packets and reports are specified in `the interface
<interface.html>`_ and the internal design in `the specification
<specification.html>`_. This manual gives what the top level needs to place,
route, time, test and power the block.

Figures are named by their run. Run pass10 is the routed layout of RTL commit
65da47b, built by the flow of commit 17f684c, and the hand-off views described
here were written from its final database. Its synthesis keeps every flop
unmerged and under its RTL name, and two ECO stages on the routed layout
(``flow/eco.tcl`` and ``flow/eco_fix.tcl``) repair it before the final
database is written. Run signoff_pass10 is the sign-off of that database.


Hand-off views
--------------

``make handoff`` writes the views from the final database of the flow into
``build/handoff`` (``FLOW_HANDOFF``). It builds the layout first when the
final database is missing or out of date.

=========================  ===================================================================
File                       Contents
=========================  ===================================================================
``swale_doa.gds``          layout, a copy of the final GDS
``swale_doa.v``            routed netlist without supply pins
``swale_doa_pg.v``         routed netlist with the VDD and VSS pins of every cell
``swale_doa.lef``          abstract with the signal pins, the VDD and VSS pins on M8 and M9,
                           and obstructions on M1 to M9 over the whole outline
``swale_doa_func.sdc``     constraints of the functional mode
``swale_doa_shift.sdc``    constraints of the shift mode
``swale_doa_ss.lib``       timing model at SS (0.63 V, 100 C), functional mode
``swale_doa_ff.lib``       timing model at FF, functional mode
``swale_doa_tt.lib``       timing model at TT, functional mode
``swale_doa_ss.spef``      extracted parasitics, one file for each corner
``swale_doa_ff.spef``
``swale_doa_tt.spef``
=========================  ===================================================================

Each SDC is the block's own constraint file with its port budgets,
exceptions and their reasons. The sign-off helper that finds the register
nearest the mean clock arrival is resolved on the routed layout with
extracted parasitics at SS, FF and TT loaded together, and every port delay
names that register's clock pin as its ``-reference_pin``. The files
therefore read in any OpenSTA session without the sign-off installation.

Each timing model is written in a session of its own corner, from the routed
netlist with its extracted parasitics, and from the functional constraints
without ``set_driving_cell``, because the timer would otherwise count the
port driver's delay into every arc. OpenSTA moves the port delays, port loads
and derates aside while it writes a model, so the models carry neither the
budgets nor the on-chip variation of the SDC. The clock pins carry the
block's tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.
VDD and VSS appear in the models as inputs without arcs. There is no model
of the shift mode. Shift timing at the top is done with the
netlist, the SPEF and ``swale_doa_shift.sdc``.

ASAP7 has one set of extraction rules, so the three SPEF files hold the same
parasitics and differ only in their header.

The session that writes each model also reports its worst slacks, without
port drivers. At FF it reads a hold slack of -2.1 ps on pass10, from
``in_data[112]`` to ``u_ingress.skid_beat[112]$_DFF_P_``, because an undriven
input switches in zero time there. With the BUFx2_ASAP7_75t_R
driver of the constraints the path passes, and run signoff_pass10 gives a
worst hold slack at FF of +5.0 ps in the functional mode and +2.8 ps in the
shift mode over the whole block. The hold times in the models are
single values taken at that zero transition, so they are at least as strict
as the block's real requirement for any driver that the top uses. The
2.8 ps at FF is all the hold margin that the block keeps for differences
between the top's timing of its internal paths and its own sign-off.


Outline and pins
----------------

The tables of this section and the scan chain table are generated from the
final database by ``flow/integration_tables.tcl`` (``make
integration-tables``), and are regenerated with each new layout.

.. include:: integration_pins.inc

Signal pins are placed two M4 or M5 tracks apart, on M4 at the west and east
edges and on M5 at the south edge. The north edge has no pins.


Routing over the block
----------------------

Inside the block, signals are routed on M1 to M7, and M8 and M9 carry its
supply mesh. The abstract obstructs every layer from M1 to M9 over the whole
outline, so the top routes no signal and no supply strap across the block.
The signal pins are reached from outside the outline on their own layer, and
the supply is brought in through bumps on the block's M9 straps (see
`Power`_).


Clocks
------

=========  =========  ==========  ===============  ===============  ===============  ==========
Clock      Period     Frequency   Insertion SS     Insertion FF     Insertion TT     Budget
=========  =========  ==========  ===============  ===============  ===============  ==========
clk_core   1.176 ns   850 MHz     316.3 ps         222.8 ps         253.8 ps         350 ps
clk_fe     1.666 ns   600 MHz     192.6 ps         126.4 ps         148.4 ps         350 ps
=========  =========  ==========  ===============  ===============  ===============  ==========

The insertion delay is the latest clock arrival at any register or SRAM
clock pin, with the 5% late derate of the constraints, measured by
``flow/clock_latency.sh`` on the final database of run pass10 with extracted
parasitics, in one session for each corner. At SS the SRAM clock pins arrive
at 278.2 to 308.1 ps and the clk_core registers at 264.2 to 316.3 ps, with a
mean of 289.1 ps. The latest clk_core pin is the first hold flop of the core
reset synchronizer (``u_rst_core.hold_stage[0]$_DFF_P_``) at every corner.
Both clocks stay within the 350 ps budget at every corner, clk_core by 33.7 ps
at SS.

The timing models give the tree of each clock as the earliest and latest
arrival of a rising edge at the block's clock sinks, without derates, from the
hand-off views of the pass10 database:

=========  ==================  ==================  ==================
Clock      SS (ps)             FF (ps)             TT (ps)
=========  ==================  ==================  ==================
clk_core   204.8 to 268.7      141.9 to 198.0      163.2 to 221.2
clk_fe     95.1 to 150.0       67.5 to 105.6       76.5 to 120.1
=========  ==================  ==================  ==================

The two clocks are asynchronous to each other. Every crossing inside the
block is synchronized and bounded by ``set_max_delay`` of 1,176 ps without
clock latency, so the top needs no relation between them. The port budgets
count from the mean clock arrival at the block's own registers, and the top
balances the port registers of the neighbouring blocks to the same 350 ps
insertion delay.


Port budgets
------------

Every port is driven by a BUFx2_ASAP7_75t_R and loaded with 4 fF in the
constraints. Setup is timed with 5% on-chip variation on cells and nets and
10% on the SRAM. Each budget is the delay outside the block, from the
reference register's clock edge to the input port, or from the output port to
the neighbour's capturing edge. The minimum delay is 0 ps at every port, so an
input may change from the clock edge at the reference register on, and an
output changes only from that edge on.

Functional mode (``func``, ``scan_en`` = 0, ``test_mode`` = 0):

========================================  ===========  ====================  ==============
Ports                                     Clock        Input delay           Output delay
========================================  ===========  ====================  ==============
``in_valid``, ``in_data``, ``in_last``    clk_fe       750 ps
``in_ready``                              clk_fe                             750 ps
``out_valid``, ``out_data``,              clk_core                           470 ps
``out_last``
``out_ready``                             clk_core     590 ps
``scan_in[0]``, ``scan_out[0]``           clk_fe       833 ps                833 ps
``scan_in[7:1]``, ``scan_out[7:1]``       clk_core     588 ps                588 ps
``scan_en``, ``test_mode``                both         588 ps on clk_core,
                                                       833 ps on clk_fe
``rst_core_n``, ``rst_fe_n``              none         see below
========================================  ===========  ====================  ==============

Clock uncertainty is 35 ps for setup on clk_core, 50 ps on clk_fe and 10 ps
for hold on both. The scan and test ports get half the period of their clock.
The reset ports assert at any time and reach only the asynchronous pins of
their reset synchronizers. That path is bounded to one clk_core period,
1,176 ps, inside the block, and removal is not timed, because the receiving
domain resynchronizes the release.

Shift mode (``shift``, ``scan_en`` = 1, ``test_mode`` = 1, both clocks at
10 ns):

================================================  ===========  ==============  ==============
Ports                                             Clock        Input delay     Output delay
================================================  ===========  ==============  ==============
``in_valid``, ``in_data``, ``in_last``,           clk_fe       5,000 ps        5,000 ps
``scan_in[0]``, ``in_ready``, ``scan_out[0]``,
``rst_fe_n``
``out_ready``, ``scan_in[7:1]``, ``out_valid``,   clk_core     5,000 ps        5,000 ps
``out_data``, ``out_last``, ``scan_out[7:1]``,
``rst_core_n``
``scan_en``, ``test_mode``                        both         5,000 ps
================================================  ===========  ==============  ==============

Clock uncertainty is 50 ps for setup and 10 ps for hold on both clocks. Each
reset port is an ordinary input of its own clock in this mode, and removal at
the reset synchronizers stays untimed as in the functional mode.


Resets
------

``rst_fe_n`` resets the clk_fe domain and ``rst_core_n`` the clk_core domain.
Both are active low and are asserted asynchronously. Each passes its reset
synchronizer and two ordinary flops of its domain, so the domain's internal
reset rises after the second clock edge following the port's assertion and
falls after the fourth edge following its release (the fifth if the
synchronizer misses the release). Each reset must be held low for at least
16 clk_fe cycles (26.7 ns) at the functional clocks, which covers the FIFO
flush that either reset starts.

==============================  ============================================================
Reset                           Outcome at the ports
==============================  ============================================================
``rst_fe_n`` alone              ``in_ready`` is low from the second clk_fe edge after the
                                assertion. Beats in the skid buffer and in the FIFO and a
                                record that the loader has only partly received are
                                dropped without a report. A record that the loader holds
                                complete is finished, the detections in flight are
                                reported, ``out_*`` are unaffected and the configuration
                                is kept. ``in_ready`` rises after the fifth clk_fe edge
                                following the release (the sixth if the synchronizer
                                misses it).
``rst_core_n`` alone            ``out_valid`` is low from the second clk_core edge after the
                                assertion. Every detection in flight and every report not
                                yet accepted is discarded, and the configuration returns
                                to tau = 0x20 and cap = 6. A detection whose first reports
                                were accepted before the reset ends without ``out_last``,
                                and the receiver must discard it. ``in_ready`` falls 3 or 4
                                clk_fe edges after the core's internal reset rises, at most
                                six clk_fe edges after ``rst_core_n`` falls, and every
                                packet with a beat accepted in that time is dropped whole.
                                ``in_ready`` rises again at most nine clk_fe edges after the
                                release.
both resets                     Both domains clear, the FIFO is flushed once and the
                                configuration returns to its value after reset.
==============================  ============================================================

In test mode the first ordinary flop of each domain samples its reset port
directly. The reset is then a synchronous input of its own clock, the
synchronizer's asynchronous stage is bypassed, and the internal reset rises
after the second edge following the assertion and falls after the second
edge following the release. No path runs from a reset port to an output port
or into the other domain in either mode.


Test mode and scan
------------------

Scan is full. Every flop except the synchronizer stages is on one of eight
chains, and no chain mixes the two clocks. The chains are shifted with
``scan_en`` and ``test_mode`` high and both clocks at 100 MHz (10 ns). The
scan flops (SDFH) have only an inverted output, so a chain that passes an odd
number of inversions returns its data inverted at ``scan_out``.

.. include:: integration_chains.inc

``tests/scan/run.sh`` shifted every chain of the pass10 netlist in run
signoff_pass10 (SCAN PASS).
Clock gates are opened by ``scan_en`` during shift.


Power
-----

The block has one supply, VDD at 0.7 V, and ground VSS. Its pins are the
1.6 um straps of its M8 and M9 mesh, listed under `Outline and pins`_, and the
mesh reaches the cell rails through M7 to M5 straps and the SRAMs through a
macro grid on M5.

The static IR drop was made with a bump lattice on the block's M9. Each rail
has its own 50 um lattice, centred on the die, and the VSS lattice is offset
by 25 um from the VDD lattice in both axes. A bank column without a lattice
bump of a rail over it gets that rail's bumps at its centre on each lattice
row that it spans, and a lattice bump whose pad would overlap one of them
moves onto the column. Each rail has 14 bumps in all. Each bump is given as
source points on every M9 strap of its rail under its 16 um pad. The points,
in um from the block's lower left corner, are in ``signoff/bumps.toml``,
written by ``flow/bumps.py`` from the lattice of ``flow/ir_floorplan.tcl``.
Run signoff_pass10 found a worst static drop of 11.5 mV (1.64%) on VDD and
8.11 mV (1.16%) on VSS at TT, for 66.9 mW with 3 mW added for each SRAM.

The drops of the levels add along every path from a bump to a cell pin. The
specification gives the block's own levels, the mesh and the grid below it,
the whole 2% of 0.7 V (14 mV) for each rail, counted from the bump sources
on M9. A top level that feeds the block through anything other than bumps on
that lattice adds its own drop on top. With the same 2% limit for the whole
path, the top's share above the block's M9 is what pass10 leaves, 2.5 mV on
VDD and 5.89 mV on VSS, and a different bump lattice needs the block's drop
measured again.


SRAM model
----------

The fakeram7_128x64 SRAM of the kit comes with a Liberty model at the typical
corner only, an abstract LEF and no layout. The constraints therefore derate
its delays by 10% instead of 5%, and every timing model of the hand-off takes
the SRAM's typical timing, at SS and FF as well. The Liberty models and the
SPEF files are marked as estimates in their headers. The GDS holds an empty
fakeram7_128x64 cell for each bank, which the real SRAM layout must replace
before the chip is streamed out.


Views and their checks
----------------------

``make handoff`` ends by reading every view back, and fails on any warning of
the reading tools. It was run on the pass10 final database with eight
threads, and every check passed.

=========================  ===================================================================
View                       Check
=========================  ===================================================================
GDS                        byte equal to the final GDS
abstract                   read by ``read_lef``. All 222 pins have the layers and shapes of
                           the database's pins. VDD and VSS have 19 shapes each on M8
                           and 29 each on M9. M1 to M9 and the threshold-voltage
                           implant layers are obstructed over the whole outline.
timing models              read by ``read_liberty``. Each has 222 pins and 710 clocked arcs,
                           and all 75 outputs carry wire capacitance, which is zero in a
                           model written without parasitics.
netlist, SPEF, SDC         the netlist linked with the kit's LEF and SS Liberty, and the SS
                           SPEF and each SDC read without a warning, with
                           ``check_setup -verbose`` clean in both modes
=========================  ===================================================================

The reference pins of the pass10 SDC files are these:

=======  ==========  ================================================
Mode     Clock       Reference pin
=======  ==========  ================================================
func     clk_core    ``u_pencil.wide[5][20]$_DFFE_PP_/CLK``
func     clk_fe      ``u_fifo.memory[255]$_DFF_P_/CLK``
shift    clk_core    ``u_egress.write_pointer[1]$_SDFF_PP0_/CLK``
shift    clk_fe      ``u_ingress.u_core_rst_sync.stage[2]$_DFF_P_/CLK``
=======  ==========  ================================================

On the netlist with the SS SPEF, the functional mode gives a worst setup
slack of +2.5 ps and a worst hold slack of +12.8 ps, and the shift mode
gives +853.7 ps and +20.2 ps.

OpenSTA passes no rising edge through an ICGx8DC clock gate whose SE pin is
held at 1. In the shift mode as written, a plain OpenSTA session therefore
leaves every register behind a clock gate without a clock, 31,815 endpoints on
pass5. The sign-off command times them. The hand-off check holds the 1,461
SE pins of pass10 low in its own session, so that the clocks reach those
registers, and the top must do the same or use a timer that propagates the
clock through an open gate.

Pass 5
======

Run pass5 takes RTL 0b7e42c, with the synthesis hook of commit d07c4e1,
through the flow to GDS on eight threads (twelve for detailed routing and the
ECO). It follows the whole sign-off run on pass 4 (runs/signoff_pass4.rst).
Its changes, each at the cause that the run on pass 4 showed:

- the pencil unit's store request comes from a register (setup);
- reset joins three state-decoded counter clears (four-state run);
- flip-flops are neither merged nor renamed after ports in synthesis
  (runs/rtl_check.rst);
- a clock delay buffer that drives a group of registers stands at their
  centre and is a BUFx12 (clock slew at TT);
- the ECO stage repairs slew on the extracted parasitics, with a 20% margin,
  and runs between routing and the final database (slew, hold);
- the bump lattice puts a bump on every lattice row over a bank column that
  lacks one of its rail (IR).

Trials before the run
---------------------

The first attempt also gave the west region the pockets above and below the
west column, as three boxes, so that the parameter unit would stay east of the
channel (4,193 of its cells filled those pockets on pass 4). Global placement
then put 4,505 cells over the four west banks, because the placer takes a
region's bounding box and counts no fixed macro inside a region, and
detailed placement failed::

  [ERROR DPL-0036] Detailed placement failed.
  Error: place.tcl, 15 DPL-0036

The west region went back to the strip west of the column (commit 03204cc).
The second attempt, on the synthesized netlist of 0b7e42c, placed with
-72.6 ps before repair and +2.2 ps after it (118,557 cells, 55.9%). It was
stopped in the tree stage once the register comparison had found its cause
in synthesis, so that the layout and the RTL comparison come from one
netlist.

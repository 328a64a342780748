Four-state run of the synthesized netlist
==========================================

The four-state run of pass8's synthesized netlist (RTL 1163b20) failed while
the run of the RTL passed. Every report of the two detections carried an
unknown u and status field::

  XSTATE ERROR 16174704 ps: out_data is 12279XxxxX2c014e with out_valid 1
  unknown samples: in_ready 0, out_valid 0, out_last 0, out_data 7, scan_out 0
  XSTATE FAIL

Method
------

The run was repeated outside the project's script with two extra dumps: the
output of every pencil-unit flip-flop of the netlist (5,294 bits), and every
pencil-unit register of the RTL under the same stimulus. A comparison listed,
for each flip-flop, the first time at which the netlist held X while the RTL
held 0 or 1. Windows of the whole netlist around those times were then traced
back gate by gate to the first cell whose output was X with its inputs known,
or to a flip-flop. These scripts were diagnostic and are not part of the
repository.

Cause
-----

Every unknown came from a register that is never reset, whose clear or load
synthesis folded into the adder that also reads the register. Four-state
simulation cannot resolve a function of a flip-flop's QN and its complement,
so the register's power-up X passed through logic whose value does not depend
on it:

- In pass8, bits 4 and 6 of the upper-half projection sum ``sum_alternate``
  stayed unknown after the first word of a column, which overwrites the sum
  in the RTL. Bit 6's D input was ``AO21(not QN, 0, NOR(0, OA21(not QN, 0, QN)))``,
  which is 1 for either value of QN. The sums fed the weights, the orientation
  and from there the arctangent of every report.
- A trial synthesis that cleared the sums in IDLE (not committed) kept them
  known, but bits 13 and 23 of ``eig_value[1]`` stayed unknown at the EIGEN
  load (16,007 ns), with a D input of ``OA22(0, 1, QN, not QN)``. The load and
  the root's add share that logic.
- With IDLE clears of both in the RTL (0ddb678), the new netlist failed the same
  way. Bit 14 of ``sum_alternate`` took an unknown value at 13,262 ns, a cycle
  in which the RTL cleared it, because the never-loaded word register reached
  it through the folded clear, and bit 0 of ``eig_value[0]`` was cleared
  through ``OA21(QN, 0, OAI21(1, 1, QN))``, which is 0 for either value.

Fix
---

Commit 5f636a5 puts the projection sums, the orientation weights and the
eigenvalues into ``clear_register``, a module of its own. Synthesis keeps every
module apart and maps each one alone, so the clear is the last gate before the
flip-flop and the adder that reads the register stays outside it. The cost is
495 cells and 46.8 um2 (128,796 cells and 16,555.6 um2 synthesized, against
128,301 and 16,508.8 for pass8). No result or cycle count changes: the pencil
unit bench passes on the RTL and on its Yosys read, and so do the twelve
top-level bench runs.

On the synthesized netlist of 5f636a5::

  run detections: 348 s
    checked 27627 clk_core cycles from 1764 ps and 19501 clk_fe cycles from 2043 ps
    unknown samples: in_ready 0, out_valid 0, out_last 0, out_data 0, scan_out 0
    beats sent 23, reports 7, report mismatches 0, detections 2
  XSTATE PASS

What is left
------------

The same comparison on the netlist of 5f636a5 still finds 15 flip-flop bits
that are unknown in the netlist while known in the RTL, and none of them reaches
a port in this run:

- ``block_size_q``, ``window_high_q``, ``window_low_q`` and ``window_stop_q``
  from 13,323 ns, decoded from scalar registers that are not yet written. The
  RTL's ``||`` resolves them from the model order alone, and the netlist's
  mapping does not.
- ``ranks[3]`` from 16,172 ns.

A later synthesis may map these differently, so the netlist run must be
repeated after every change to the RTL or to synthesis, as ``make signoff``
does.

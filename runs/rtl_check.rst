Register comparison on the synthesized netlist
==============================================

The sign-off ``rtl`` item of run signoff_pass4 found 1,781 of 16,782
registers whose next states differ from the RTL. To find the cause without a
layout, the synthesized netlist of commit 0b7e42c was read into a database
without placement and checked alone (``signoff run --only rtl``, four
threads, 474 s)::

  fail registers: 1784 of 16584 registers' next states differ from the RTL:
    u_pencil.u_dot.accumulate, gen_lane[0].u_lane.bank_addr[0] ... and 1779 more
  note: 87 registers of the RTL have no partner: u_pencil.read_y_value[20], ...
  note: 3 registers of the final netlist have no partner: u_pencil.u_dot.accumulate[0..2]

Ports, outputs, clocks, resets and the 592 macro inputs passed.

Cause
-----

Synthesis merges flip-flops whose next states are equal. The RTL's other copy
is then left without a partner, and the check cannot prove any register that
reads it. points.txt lists 1,783 registers as unmatched for that reason. The
largest group comes from the FIFO: bit 3 of the Gray write pointer equals bit
3 of the binary one, and synthesis kept only the binary bit. The full flag
reads the Gray bit, so the write enable, the entries' clock-gate enables and
the ingress handshake all lead back to an unpartnered register, which is why
all 1,032 bits of ``u_fifo.memory`` differed with equal names on both sides.
The other merges are the pencil unit's ``read_accumulate`` (equal to
``read_m1_source[0]``), the equal bits of the lanes' ``first_base`` and
``second_base``, and a few bits in the parameter unit.

A flop that drives an output port through a plain assign also takes the
port's name (``main_beat`` as ``fifo_wdata``). The check paired these 12
registers anyway, so they were not a cause of the failure.

Fix
---

flow/synth_registers.tcl now sets ``keep`` on every flop, which stops the
merge, and keeps the buffer of an output port's assign, so that the flop
keeps its own name. Each variant was synthesized by the ORFS step of
flow/flow.mk and checked as above:

======================  ======  ==========  ==================================
netlist                 flops   area (um2)  rtl check
======================  ======  ==========  ==================================
0b7e42c as synthesized  16,760  18,752.9    FAIL, 1,784 of 16,584 differ
names kept only         16,760  18,744.3    FAIL, 1,785 of 16,584 differ
flops kept only         16,895  18,765.3    PASS, 7 of 7
names and flops kept    16,895  18,765.1    PASS, 7 of 7
======================  ======  ==========  ==================================

With both, 16,747 of 16,748 registers are proved and one
(``u_pencil.prev_sub[16]``) rests on the 64 random runs of 20,000 cycles.
The crossing entries of signoff/swale_doa.toml follow the names: the flush
request is ``u_ingress.flush_request``, and the FIFO entry no longer lists a
shared ``write_binary[3]``. These were checked with ``--only crossings`` on
the same scan-less netlists, where the shift mode's reset crossings at the
reset synchronizers' hold stages fail as they do on any netlist without scan.

Not run: none of these netlists went through layout. Run pass5 is the first
layout synthesized with the new hook.

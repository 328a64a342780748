Mutants
=======

``signoff run --only lock,design,bench,coverage,mutants`` at commits 5271022
and 332c201 (the same draw and verdicts) drew 30 mutants over all modules and 20 more in control logic. The benches
caught 28 of the first (24 failed, 4 hung; the bar is 26) and 18 of the
second (the bar is 14). Two further mutants were proved equivalent and
replaced.

Three earlier survivors got better tests in that commit: the reset
synchronizer's test-mode bypass (a reset run in test mode), a constant of
the arctangent's octant reduction (records whose eigenvalue magnitude meets
the compared length exactly) and a register-file address bit of the pencil
unit (2 by 2 blocks below a split 1 by 1 block). Each was shown once to fail
a run when the change was made by hand in a copy of the RTL.

The sign-off of run pass10 (RTL 65da47b, flow 17f684c) drew anew over the
present RTL and caught 27 of 30 (two proved equivalent) and 18 of 20, with the
same five survivors as the sign-off of pass9. The survivors that remain, and
why no port shows them:

============================================  =============================================================
mutant                                        reason
============================================  =============================================================
store.sv:72, write data passed while idle     changes only the SRAM data pins while its write enable is low
param_unit.sv:403, a bit of the GIVENS side   the pencil unit sends GIVENS operands shifted up by 8 bits, so
                                              that bit is always 0; it needs a proof or an exclusion
lane.sv:130, drain counter constant           the lane stays busy longer, which only holds its clock gate open
clear_register.sv:16, the IDLE clear of the   the first word of each half overwrites the sum, so no two-state
projection sums                               run can tell; the clear is there for the four-state run of the
                                              synthesized netlist (runs/xstate_netlist.rst)
loader.sv:143, reset term of a gate enable    the gated beat register has no reset and is read only after a
                                              fresh load; the RTL assertion on the enable catches it, but
                                              the mutant check ignores assertions
============================================  =============================================================

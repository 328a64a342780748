Runs
====

Each run that decided something has a record beside this table. Slack is at
the SS corner with 5% OCV and the clock uncertainty of the constraints, as the
last stage reached reports it: with ideal clocks at placement, and with
propagated clocks and estimated parasitics at the tree and global route. Hold
is at FF.

=====================  =======  ==============  ==========  =========  =====  ========  =====  =====================================
run                    commit   stage reached   WNS (ps)    TNS (ps)   hold   overflow  DRC    area
=====================  =======  ==============  ==========  =========  =====  ========  =====  =====================================
`synth_lanes`_         59f0f16  synthesis       n/a         n/a        n/a    n/a       n/a    18,588 um2 at LANES = 2 with SRAMs
`place_1`_             f14f3b5  placement       -8.8        -90.0      n/a    n/a       n/a    core 39,104 um2, 55.6% used
`place_2`_             59f0f16  placement       +20.3       0          n/a    n/a       n/a    core 35,278 um2, 55.8% used
`place_3`_             332c201  placement       +23.4       0          n/a    n/a       n/a    core 35,279 um2, 55.7% used
`ir_floorplan`_        332c201  power grid      n/a         n/a        n/a    n/a       n/a    drop 9.48 mV VDD, 7.20 mV VSS
`mutants`_             5271022  RTL             n/a         n/a        n/a    n/a       n/a    28 of 30, 18 of 20 caught
`cts_trials`_          332c201  clock tree      n/a         n/a        n/a    n/a       n/a    insertion 445 to 698 ps at SS
`pass1`_               332c201  GDS             -0.4 (grt)  -0.4       +5.1   0         6      138,745 cells, 62.1% of the core
`pass2`_               501f962  global route    +0.4        0          +8.0   0         n/a    136,488 cells
`signoff_pass1`_       332c201  sign-off        -1.9        -1.9       met    n/a       0      func at SS; shift -4653 ps (reset)
`pass3`_               9c67333  GDS             +1.7 (grt)  0          +9.9   0         0      132,813 cells, 62.2% of the core
`signoff_pass3`_       9c67333  sign-off        -7.4        -22.7      +0.9   n/a       2      func at SS; shift -4478 ps (reset)
`scan_order`_          9c67333  clock tree      +2.1        n/a        +14.4  n/a       n/a    8,588 hold buffers (11,845 before)
`eco_trial`_           9c67333  ECO             -7.4        -22.6      +5.0   n/a       0      slew misses at SS 92 to 60
`pass4`_               5b58ed0  GDS             -43 (grt)   -1,457     +9.3   0         0      124,070 cells, 60.5% of the core
`signoff_pass4`_       5b58ed0  sign-off        -73.9       -2,982     -4.0   n/a       0      func at SS; shift met; IR 2.17%
`rtl_check`_           0b7e42c  synthesis       n/a         n/a        n/a    n/a       n/a    rtl check PASS with flops kept
`pass5`_               0b7e42c  GDS (ECO)       +10.3       0          +1.6   0         0      123,110 cells, 60.0% of the core
`signoff_pass5`_       0b7e42c  sign-off        +10.3       0          +1.6   n/a       0      clock slew TT 73.4 ps; IR 1.51%
`pass5b`_              0b7e42c  GDS (ECO 2)     +10.3       0          +5.1   0         0      123,113 cells, 60.0% of the core
`signoff_pass5b`_      0b7e42c  sign-off        +10.3       0          +5.1   n/a       0      SIGNOFF PASS on the rerun
`pass6`_               4bcb6cc  GDS (ECO 2)     +6.0        0          +4.8   0         0      122,914 cells, 60.4% of the core
`signoff_pass6`_       4bcb6cc  sign-off        +6.0        0          +4.8   n/a       0      SIGNOFF PASS, release 1.0
`gpl_trials`_          42f2d09  placement       -1,047.7    -1,047.7   n/a    n/a       n/a    gpl 2,207 s; trial 404 s, scan_out
`pass7`_               c31769b  GDS (ECO 2)     +8.5        0          +1.9   0         0      123,358 cells, 60.4% of the core
`signoff_pass7`_       c31769b  sign-off        +8.5        0          -21.6  n/a       0      shift hold on rst_core_n; reverted
`accuracy`_            2cecb5e  model           n/a         n/a        n/a    n/a       n/a    pairs 50.1, three or four 264.1 steps
`pass8`_               1163b20  GDS (ECO 2)     +10.7       0          +3.9   0         0      128,817 cells, 61.7% of the core
`signoff_pass8`_       1163b20  sign-off        +10.7       0          +3.9   n/a       0      SIGNOFF PASS; XSTATE FAIL on netlist
`xstate_netlist`_      5f636a5  synthesis       n/a         n/a        n/a    n/a       n/a    XSTATE PASS on the netlist
`pass9`_               e3ae344  GDS (ECO 2)     +9.7        0          +5.0   0         0      129,058 cells, 61.5% of the core
`signoff_pass9`_       e3ae344  sign-off        +9.7        0          +2.8   n/a       0      SIGNOFF PASS; own scripts pass
`pass10`_              17f684c  GDS (ECO 2)     +2.5        0          +5.0   0         0      133,232 cells, 62.8% of the core
`signoff_pass10`_      17f684c  sign-off        +2.5        0          +5.0   n/a       0      SIGNOFF PASS; own scripts pass
=====================  =======  ==============  ==========  =========  =====  ========  =====  =====================================

.. _synth_lanes: synth_lanes.rst
.. _place_1: place_1.rst
.. _place_2: place_2.rst
.. _place_3: place_3.rst
.. _ir_floorplan: ir_floorplan.rst
.. _mutants: mutants.rst
.. _cts_trials: cts_trials.rst
.. _pass1: pass1.rst
.. _pass2: pass2.rst
.. _signoff_pass1: signoff_pass1.rst
.. _pass3: pass3.rst
.. _signoff_pass3: signoff_pass3.rst
.. _scan_order: scan_order.rst
.. _eco_trial: eco_trial.rst
.. _pass4: pass4.rst
.. _signoff_pass4: signoff_pass4.rst
.. _rtl_check: rtl_check.rst
.. _pass5: pass5.rst
.. _signoff_pass5: signoff_pass5.rst
.. _pass5b: pass5.rst
.. _signoff_pass5b: signoff_pass5b.rst
.. _pass6: pass6.rst
.. _signoff_pass6: signoff_pass6.rst
.. _gpl_trials: gpl_trials.rst
.. _pass7: pass7.rst
.. _signoff_pass7: signoff_pass7.rst
.. _accuracy: accuracy.rst
.. _pass8: pass8.rst
.. _signoff_pass8: signoff_pass8.rst
.. _xstate_netlist: xstate_netlist.rst
.. _pass9: pass9.rst
.. _signoff_pass9: signoff_pass9.rst
.. _pass10: pass10.rst
.. _signoff_pass10: signoff_pass10.rst

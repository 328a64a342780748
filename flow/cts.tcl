set corners {SS FF}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/slvt_share.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/gate_split.tcl
source [file dirname [info script]]/clock_balance.tcl
source [file dirname [info script]]/scan_order.tcl
load_stage place
set block [ord::get_db_block]

# the tree builder gives macros a tree of their own, which clocks the banks
# well ahead of the flops that feed them. their clock pins are taken off the
# net here and hung on the register tree below.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL" || [clock_source $net] ne "clk_core"} {
      error "cts: bank [$inst getName] is not clocked by clk_core"
    }
    lappend banks $inst
    disconnect_pin [$net getName] [$inst getName]/clk
  }
}
puts "cts: [llength $banks] bank clock pins set aside"

# the gates of the parameter and pencil units hold about 5,000 registers
# each, whose subtrees would be six levels deep. every gate is split into
# copies of at most 24 registers within 16 um (width plus height) placed
# among them, and each copy is the
# strongest gate, ICGx8DC, which drives its registers without a subtree:
# a gate and a subtree of up to 300 registers below it added about 100 ps
# to the deepest branches (runs/cts_trials.rst).
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */ICGx8DC_ASAP7_75t_L] 0]
    lappend gates $inst
  }
}
foreach gate $gates {
  set copies [split_clock_gate $gate 24 16.0]
  if {$copies > 0} {
    puts "cts: gate [$gate getName] split into $copies"
  }
}

# synthesis keeps the units' boundaries, so constants reach each unit from a
# few tie cells, one of them with 121 loads across the parameter unit's
# dividers, whose wires broke the slew limit after routing. every load gets a
# tie cell of its own beside it.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  repair_tie_fanout -separation 0.5 [get_name [get_property $lib_cell library]]/$cell/$port
}
detailed_placement

# the platform estimates clock wires at the M2 resistance, while the tree
# is routed on M5 and above. the tree is built of SLVT buffers to keep the
# insertion delay within 350 ps, and without the builder's own latency
# balancing, which overshoots here. the branches are balanced below. the
# tree is built on the two clock ports' nets only, so that the gates' own
# nets stay without buffers.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -no_insertion_delay \
  -clk_nets {clk_core clk_fe}

# a strong buffer at each clock port, so that the port drives one short
# wire instead of the whole top of the tree
foreach port {clk_core clk_fe} {
  set box [[$block findBTerm $port] getBBox]
  set x [expr {max([ord::dbu_to_microns [$box xCenter]], 2.0)}]
  set y [expr {max([ord::dbu_to_microns [$box yCenter]], 2.0)}]
  insert_buffer -net $port -buffer_cell BUFx16f_ASAP7_75t_SL -location [list $x $y] -buffer_name ${port}_port_buffer
}

# a leaf of the ungated clk_core tree: a net driven by a tree buffer that
# reaches the clock port through buffers and inverters only
proc ungated_core_leaf {net} {
  set flop_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      incr flop_loads
    }
  }
  if {$flop_loads == 0} {
    return 0
  }
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk_core"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]} {
    if {[ungated_core_leaf $net]} {
      lappend leaves $net
    }
  }
}
if {[llength $leaves] == 0} {
  error "cts: no leaf of the ungated clk_core tree found"
}

# each bank gets a buffer at its clock pin, fed from the leaf whose driver
# is nearest. the bank's clock pin takes 25 fF, so the buffer is the
# strongest one.
set index 0
foreach bank $banks {
  set pin_box [[$bank findITerm clk] getBBox]
  set pin_x [$pin_box xCenter]
  set pin_y [$pin_box yCenter]
  set best ""
  set best_distance 1e12
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  set bank_net [make_net bank_clock_$index]
  connect_pin $bank_net [$bank getName]/clk
  set buffer bank_clock_buffer_$index
  make_instance $buffer [lindex [get_lib_cells */BUFx16f_ASAP7_75t_SL] 0]
  connect_pin [$best getName] $buffer/A
  connect_pin $bank_net $buffer/Y
  set buffer_inst [$block findInst $buffer]
  $buffer_inst setLocation [expr {$pin_x + (2 * $pin_x > [[$bank getBBox] xMin] + [[$bank getBBox] xMax] ? 1350 : -1350)}] $pin_y
  $buffer_inst setPlacementStatus PLACED
  [$block findNet [sta::get_full_name $bank_net]] setSigType CLOCK
  incr index
  puts [format "cts: bank %s on leaf %s, %.1f um from its driver" [$bank getName] [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}
# branches balanced towards the latest one's mean arrival, in up to eight
# rounds of one delay buffer a group. the first buffer at a gate can add
# 40 ps or more, the later ones about 15 ps. the target stays at 320 ps or
# below, which leaves room for the routed wires under the specification's
# 350 ps.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach port {clk_core clk_fe} {
  balance_clock $port 8 40.0 320.0
}
detailed_placement
global_connect

# scan chains by clock leaf. successive flops under different leaves see the
# skew between the leaves, which hold repair covered with a buffer at nearly
# every scan input on pass 3 (runs/scan_order.rst).
order_scan_chains

# port budgets now count from the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# scan_en is left free in the flow, so that hold repair also sees the shift
# paths along the chains. it is static in the functional mode and sign-off
# times it in the shift mode at 100 MHz, so its setup is not repaired here.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# a buffer between each switching port and the logic. buffer_ports leaves
# out inputs under case analysis, so test_mode gets its own by insert_buffer,
# and the clock ports have theirs from above.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
set box [[$block findBTerm test_mode] getBBox]
insert_buffer -net test_mode -buffer_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0] \
  -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
  -buffer_name test_mode_port_buffer
estimate_parasitics -placement

report_clock_skew
report_clock_latency
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -scenes FF

# repair at the slow corner for setup and at the fast one for hold. the
# 10 ps margin covers the difference between estimated and extracted wires.
# at 15 ps, the direct scan hops within one leaf (about 14 ps of slack at
# FF) took some 5,000 buffers on the pass 3 tree.
repair_design
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -max_buffer_percent 15 -verbose
set swapped [limit_slvt 0.25]
puts "cts: $swapped SLVT cells returned to LVT to hold the share at 25%"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# results
report_clock_skew
report_clock_latency
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -scenes FF
report_tns -digits 1
report_cell_usage
lassign [slvt_share] slvt total
puts [format "cts: worst setup slack %.1f ps, tns %.1f ps, worst hold slack %.1f ps (FF)" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
puts [format "cts: %d logic cells, SLVT %d (%.1f%%)" $total $slvt [expr {100.0 * $slvt / $total}]]

write_db $build/cts.odb

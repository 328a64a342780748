# scan inputs and scan_out buffers that a net reaches through buffers and
# inverters, with the buffers and inverters passed on the way
proc scan_sinks {net} {
  set sinks {}
  set passed {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend sinks $inst
      } elseif {[string match scan_out_buffer_* [$inst getName]]} {
        lappend sinks $inst
      } elseif {$pin eq "A" && [regexp {^(BUF|INV)} $master]} {
        lappend passed $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return [list $sinks $passed]
}

# flops of one chain in shift order, from its scan_in port to its scan_out
# buffer, and the buffers and inverters passed on the way
proc traced_chain {index} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan order: scan_in\[$index\] is on no net"
  }
  set net [$bterm getNet]
  set flops {}
  set passed {}
  set seen [dict create]
  while {1} {
    lassign [scan_sinks $net] sinks cells
    lappend passed {*}$cells
    if {[llength $sinks] != 1} {
      error "scan order: chain $index, net [$net getName] after [llength $flops] flops reaches\
        [llength $sinks] scan inputs instead of one"
    }
    set sink [lindex $sinks 0]
    if {[string match scan_out_buffer_* [$sink getName]]} {
      if {[$sink getName] ne "scan_out_buffer_$index"} {
        error "scan order: chain $index ends on [$sink getName]"
      }
      set out_net [[$sink findITerm Y] getNet]
      if {$out_net eq "NULL" || [$block findBTerm "scan_out\[$index\]"] ni [$out_net getBTerms]} {
        error "scan order: [$sink getName] does not drive scan_out\[$index\]"
      }
      break
    }
    if {[dict exists $seen $sink]} {
      error "scan order: chain $index comes back to [$sink getName]"
    }
    dict set seen $sink 1
    lappend flops $sink
    set net [[$sink findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan order: chain $index, QN of [$sink getName] is open"
    }
  }
  return [list $flops $passed]
}

proc clock_leaf {flop} {
  return [[$flop findITerm CLK] getNet]
}

proc leaf_hops {flops} {
  set hops 0
  foreach first [lrange $flops 0 end-1] second [lrange $flops 1 end] {
    if {[clock_leaf $first] eq [clock_leaf $second]} {
      incr hops
    }
  }
  return $hops
}

proc hop_length {flops} {
  set length 0
  foreach first [lrange $flops 0 end-1] second [lrange $flops 1 end] {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    incr length [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
  }
  return [ord::dbu_to_microns $length]
}

# flops grouped by the net at their clock pins, the groups in a serpentine
# over their centres in columns of column_um, each group walked by nearest
# neighbour from where the previous one ended
proc leaf_order {flops x y column_um} {
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [clock_leaf $flop] $flop
  }
  set column_width [ord::microns_to_dbu $column_um]
  set keyed {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      lassign [$flop getLocation] flop_x flop_y
      incr sum_x $flop_x
      incr sum_y $flop_y
    }
    set column [expr {$sum_x / [llength $members] / $column_width}]
    set centre_y [expr {$sum_y / [llength $members]}]
    lappend keyed [list $column [expr {$column % 2 ? -$centre_y : $centre_y}] $members]
  }

  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set rest [lindex $entry 2]
    while {[llength $rest] > 0} {
      set best 0
      set best_distance -1
      set position 0
      foreach flop $rest {
        lassign [$flop getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
        incr position
      }
      set flop [lindex $rest $best]
      set rest [lreplace $rest $best $best]
      lappend ordered $flop
      lassign [$flop getLocation] x y
    }
  }
  return $ordered
}

# the synchronizer rule of the scan swap: data only from flops of the other
# clock
proc synchronizer_first_stage {flop} {
  set own [clock_source [clock_leaf $flop]]
  set other 0
  set same 0
  foreach source [fanin_sources [[$flop findITerm D] getNet] 4] {
    if {$source eq "port"} {
      continue
    }
    set clock_pin [expr {$source eq "unknown" ? "NULL" : [$source findITerm CLK]}]
    if {$clock_pin eq "NULL" || [clock_source [$clock_pin getNet]] eq $own} {
      incr same
    } else {
      incr other
    }
  }
  return [expr {$other > 0 && $same == 0}]
}

proc scan_connect {net iterm} {
  set current [$iterm getNet]
  if {$current eq $net} {
    return
  }
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$current ne "NULL" && ![disconnect_pin [$current getName] $pin]} {
    error "scan order: could not disconnect [sta::get_full_name $pin]"
  }
  if {![connect_pin [$net getName] $pin]} {
    error "scan order: could not connect [sta::get_full_name $pin] to [$net getName]"
  }
}

proc pin_location {bterm} {
  set box [$bterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# re-stitches the chains made at placement once the clock tree is built, so
# that each hop stays under one clock leaf wherever it can. chain 0 keeps the
# clk_fe flops and chains 1 to 7 share the clk_core flops as evenly as before.
proc order_scan_chains {{column_um 20.0}} {
  set block [ord::get_db_block]
  set chain_count 8

  # present chains
  set chains {}
  set passed {}
  for {set index 0} {$index < $chain_count} {incr index} {
    lassign [traced_chain $index] flops cells
    lappend chains $flops
    lappend passed {*}$cells
  }

  # every scan flop on a chain of its own clock
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set on_chains 0
  set index 0
  foreach flops $chains {
    set expected [expr {$index == 0 ? "clk_fe" : "clk_core"}]
    foreach flop $flops {
      set source [clock_source [clock_leaf $flop]]
      if {$source ne $expected} {
        error "scan order: flop [$flop getName] on chain $index is clocked from '$source' instead of $expected"
      }
    }
    incr on_chains [llength $flops]
    incr index
  }
  if {$on_chains != $scan_flops} {
    error "scan order: $on_chains flops on the chains, but $scan_flops scan flops in the block"
  }
  set before_hops 0
  set before_length 0.0
  foreach flops $chains {
    incr before_hops [leaf_hops $flops]
    set before_length [expr {$before_length + [hop_length $flops]}]
  }

  # new order
  set ordered [list [leaf_order [lindex $chains 0] {*}[pin_location [$block findBTerm "scan_in\[0\]"]] $column_um]]
  set core_flops [leaf_order [concat {*}[lrange $chains 1 end]] \
    {*}[pin_location [$block findBTerm "scan_in\[1\]"]] $column_um]
  set core_chains [expr {$chain_count - 1}]
  set per_chain [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend ordered [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  }

  # a chain that would end on a synchronizer's first stage ends on the flop
  # before it instead
  set index 0
  set checked {}
  foreach flops $ordered {
    if {[llength $flops] < 2} {
      error "scan order: chain $index would have [llength $flops] flops"
    }
    if {[synchronizer_first_stage [lindex $flops end]]} {
      set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
      if {[synchronizer_first_stage [lindex $flops end]]} {
        error "scan order: chain $index ends on two synchronizer first stages"
      }
      puts "scan order: chain $index ends on [[lindex $flops end] getName], not on a synchronizer's first stage"
    }
    lappend checked $flops
    incr index
  }
  set ordered $checked

  # stitching
  set index 0
  foreach flops $ordered {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $flops {
      scan_connect $previous [$flop findITerm SI]
      set previous [[$flop findITerm QN] getNet]
    }
    set buffer [$block findInst scan_out_buffer_$index]
    scan_connect $previous [$buffer findITerm A]
    $buffer setLocation {*}[[lindex $flops end] getLocation]
    $buffer setPlacementStatus PLACED
    incr index
  }

  # buffers and inverters of the old chains left without loads
  set removed 0
  set found 1
  while {$found} {
    set found 0
    set kept {}
    foreach inst [lsort -unique $passed] {
      set net [[$inst findITerm Y] getNet]
      set loads [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 0} {
        lappend kept $inst
        continue
      }
      set net_name [$net getName]
      delete_instance [sta::find_instance [$inst getName]]
      delete_net $net_name
      incr removed
      set found 1
    }
    set passed $kept
  }

  # the chains as stitched
  set after_hops 0
  set after_length 0.0
  for {set index 0} {$index < $chain_count} {incr index} {
    set flops [lindex [traced_chain $index] 0]
    if {$flops ne [lindex $ordered $index]} {
      error "scan order: chain $index does not trace as stitched"
    }
    set hops [leaf_hops $flops]
    incr after_hops $hops
    set after_length [expr {$after_length + [hop_length $flops]}]
    puts [format "scan order: chain %d has %d flops, %d of %d hops within one clock leaf" \
      $index [llength $flops] $hops [expr {[llength $flops] - 1}]]
  }
  set hop_count [expr {$on_chains - $chain_count}]
  puts [format "scan order: hops within one clock leaf %d of %d before, %d after" $before_hops $hop_count $after_hops]
  puts [format "scan order: flop to flop distance %.0f um before, %.0f um after, %d chain buffers removed" \
    $before_length $after_length $removed]
}

# the tree builder's own latency balancing overshoots on this design, so the
# tree is built without it and balanced here. every clock gate with the
# registers below it is one group, delayed at the gate's clock pin, and the
# registers on each net of the ungated tree are another, delayed at their
# own pins. each group is brought towards the mean arrival of the latest
# group, one delay buffer at a time, and never past it.

proc rise_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_register {inst} {
  return [expr {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]}]
}

# register clock pins below a net, through buffers, inverters and gates
proc register_pins {net} {
  set pins {}
  if {$net eq "NULL"} {
    return $pins
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      lappend pins {*}[register_pins [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master]} {
      lappend pins {*}[register_pins [[$inst findITerm GCLK] getNet]]
    } elseif {[is_register $inst]} {
      lappend pins [pin_name $iterm]
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [rise_arrival $pin]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

# clock nets of one clock port's tree, down to the gates
proc tree_nets {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      lappend nets {*}[tree_nets [[[$iterm getInst] findITerm Y] getNet]]
    }
  }
  return $nets
}

# groups of one clock: {kind load_pins sink_pins}, kind gate or registers
proc clock_groups {port} {
  set block [ord::get_db_block]
  set groups {}
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending root]
    foreach net [tree_nets $root] {
      set registers {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
          lappend groups [list gate [list [pin_name $iterm]] [register_pins [[$inst findITerm GCLK] getNet]]]
        } elseif {[is_register $inst]} {
          lappend registers [pin_name $iterm]
        }
      }
      if {[llength $registers] > 0} {
        lappend groups [list registers $registers $registers]
      }
    }
  }
  return $groups
}

# latest arrival among some pins
proc max_arrival {pins} {
  set latest ""
  foreach pin $pins {
    set arrival [rise_arrival $pin]
    if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  return $latest
}

# balances one clock in rounds. the target is the latest group's mean
# arrival, or the cap where that is lower. in each round a group whose mean
# lies below the target by at least its step gets one more delay buffer at
# its entry. a group's step is the delay that its previous buffer added, and
# first_step_ps before it has one, so a group ends within one step below the
# target and never above it. parasitics are estimated again after each round.
proc balance_clock {port rounds first_step_ps {cap_ps 1e9}} {
  sta::worst_slack_cmd max
  set groups {}
  set target 0.0
  set latest_pin 0.0
  foreach group [clock_groups $port] {
    lassign $group kind load_pins sink_pins
    set mean [mean_arrival $sink_pins]
    if {$mean eq ""} {
      continue
    }
    lappend groups [list $kind $load_pins $sink_pins "" $first_step_ps]
    set target [expr {max($target, $mean)}]
    set latest_pin [expr {max($latest_pin, [max_arrival $sink_pins])}]
  }
  set target [expr {min($target, $cap_ps)}]
  puts [format "clock_balance: %s target %.1f ps, latest pin %.1f ps, %d groups" \
    $port $target $latest_pin [llength $groups]]

  set index 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set added 0
    set next {}
    foreach group $groups {
      lassign $group kind load_pins sink_pins previous step
      set mean [mean_arrival $sink_pins]
      if {$previous ne ""} {
        set step [expr {max($mean - $previous, 5.0)}]
      }
      set previous ""
      if {$target - $mean >= $step} {
        # the buffer that drives a group of registers stands at their
        # centre and is as strong as a tree leaf. on pass 4 a BUFx8 at the
        # group's first register gave 70 ps of clock slew at TT at the far
        # registers of an ingress leaf. the other buffers drive only the
        # next buffer or the gate, beside it.
        set sum_x 0
        set sum_y 0
        set pins {}
        foreach name $load_pins {
          lappend pins [sta::find_pin $name]
          set location [[[ord::get_db_block] findInst [regsub {/[^/]*$} $name {}]] getLocation]
          incr sum_x [lindex $location 0]
          incr sum_y [lindex $location 1]
        }
        set x [ord::dbu_to_microns [expr {$sum_x / [llength $load_pins]}]]
        set y [ord::dbu_to_microns [expr {$sum_y / [llength $load_pins]}]]
        set cell [expr {$kind eq "registers" && [llength $load_pins] > 4 ? "BUFx12_ASAP7_75t_SL" : "BUFx2_ASAP7_75t_SL"}]
        set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins $pins \
          -location [list $x $y] -buffer_name clock_delay_${port}_${index}]
        set load_pins [list [sta::get_full_name $buffer]/A]
        set previous $mean
        incr added
        incr index
      }
      lappend next [list $kind $load_pins $sink_pins $previous $step]
    }
    set groups $next
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set earliest 1e9
    set latest 0.0
    set latest_pin 0.0
    foreach group $groups {
      set mean [mean_arrival [lindex $group 2]]
      set earliest [expr {min($earliest, $mean)}]
      set latest [expr {max($latest, $mean)}]
      set latest_pin [expr {max($latest_pin, [max_arrival [lindex $group 2]])}]
    }
    puts [format "clock_balance: %s round %d, %d buffers, group means %.1f to %.1f ps, latest pin %.1f ps" \
      $port $round $added $earliest $latest $latest_pin]
    if {$added == 0} {
      break
    }
  }
}

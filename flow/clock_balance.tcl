# the tree builder's own latency balancing overshoots on this design, so the
# tree is built without it and balanced here. every clock gate with the
# registers below it is one group, delayed at the gate's clock pin, and the
# registers on each net of the ungated tree are another, delayed at their
# own pins. each group is brought to the mean arrival of the latest group.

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

# one round, towards the given target or else the latest group's mean.
# returns the target.
proc balance_clock {port step_ps {target ""}} {
  sta::worst_slack_cmd max
  set groups {}
  set latest 0.0
  foreach group [clock_groups $port] {
    set mean [mean_arrival [lindex $group 2]]
    if {$mean eq ""} {
      continue
    }
    lappend groups [list {*}$group $mean]
    set latest [expr {max($latest, $mean)}]
  }
  if {$target eq ""} {
    set target $latest
  }
  set added 0
  set index 0
  foreach group $groups {
    lassign $group kind load_pins sink_pins mean
    set count [expr {int(floor(($target - $mean) / $step_ps + 0.5))}]
    if {$count <= 0} {
      continue
    }
    set location [[[ord::get_db_block] findInst [regsub {/[^/]*$} [lindex $load_pins 0] {}]] getLocation]
    set x [ord::dbu_to_microns [lindex $location 0]]
    set y [ord::dbu_to_microns [lindex $location 1]]
    set pins {}
    foreach name $load_pins {
      lappend pins [sta::find_pin $name]
    }

    # the buffer next to a group of registers drives them, the rest only
    # the next buffer
    set cell [expr {$kind eq "registers" && [llength $load_pins] > 4 ? "BUFx8_ASAP7_75t_SL" : "BUFx2_ASAP7_75t_SL"}]
    for {set stage 0} {$stage < $count} {incr stage} {
      set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins $pins \
        -location [list $x $y] -buffer_name clock_delay_${port}_${index}]
      set pins [list [sta::find_pin [sta::get_full_name $buffer]/A]]
      set cell BUFx2_ASAP7_75t_SL
      incr added
      incr index
    }
  }
  puts [format "clock_balance: %s target %.1f ps, latest group %.1f ps, %d groups, %d buffers added" \
    $port $target $latest [llength $groups] $added]
  return $target
}

foreach {name value} {FLOW_PLATFORM_DIR build/flow/platform/asap7 FLOW_BUILD build/flow FLOW_SDC constraints/func.sdc} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}

proc fail {reason} {
  puts "clock_latency: FAIL ($reason)"
  exit 1
}

# one corner per session, because OpenROAD mixes the latencies of the
# corners once several are loaded
set corner SS
if {[info exists ::env(CLOCK_LATENCY_CORNER)]} {
  set corner $::env(CLOCK_LATENCY_CORNER)
}
if {$corner ni {SS FF TT}} {
  fail "unknown corner $corner"
}
set corners [list $corner]

set database $::env(FLOW_BUILD)/cts.odb
if {[info exists ::env(CLOCK_LATENCY_DB)]} {
  set database $::env(CLOCK_LATENCY_DB)
}
if {![file exists $database]} {
  fail "no database $database"
}
source [file dirname [info script]]/setup.tcl

# the limit may be lowered to see the check fail, never raised
set limit 350.0
if {[info exists ::env(CLOCK_LATENCY_LIMIT_PS)]} {
  if {![string is double -strict $::env(CLOCK_LATENCY_LIMIT_PS)] || $::env(CLOCK_LATENCY_LIMIT_PS) > $limit} {
    fail "CLOCK_LATENCY_LIMIT_PS must be a number of ps up to [format %g $limit]"
  }
  set limit $::env(CLOCK_LATENCY_LIMIT_PS)
}

read_db $database
set block [ord::get_db_block]
puts "clock_latency: $database at $corner"

# constraints, with the port budgets counted from the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# parasitics
set nets 0
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr nets
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
}
if {$routed == 0} {
  source $platform/setRC.tcl
  # the platform gives clock wires the M2 resistance, while the tree is
  # routed on M5 and above
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "clock_latency: no routed nets, parasitics estimated from placement"
} elseif {$routed == $nets} {
  # extraction annotates the database only, so the timer reads it back as SPEF
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file tempfile spef_path clock_latency.spef]
  close $spef
  write_spef $spef_path
  read_spef $spef_path
  file delete $spef_path
  puts "clock_latency: $nets routed nets, parasitics extracted"
} else {
  fail "$routed of $nets nets routed"
}

# the transition that clocks the cell, or none for a clock gate, whose
# output carries the clock on to further sinks
proc active_transition {pin} {
  set transition ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} {
      continue
    }
    if {[sta::is_clock [$edge to_pin]]} {
      set transition ""
      break
    }
    set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
  }
  $edges finish
  return $transition
}

# latest arrival of each clock at the pin, in ps from the clock's source
# edge, marked ideal where the clock is not propagated
proc arrivals {pin transition} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark mode]} {
      continue
    }
    if {$mode eq "ideal"} {
      dict set found $clock ideal
      continue
    }
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set latency [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time $source_edge])}]
    if {![dict exists $found $clock] || ([dict get $found $clock] ne "ideal" && $latency > [dict get $found $clock])} {
      dict set found $clock $latency
    }
  }
  $paths finish
  return $found
}

# sinks. arrivals are searched on demand, so a slack query runs the search
# first.
sta::worst_slack_cmd max
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] ni $macro_masters} {
    lappend sinks [list registers $pin]
  }
}
foreach master [lsort -unique $macro_masters] {
  foreach cell [get_cells -filter "ref_name == $master" *] {
    lappend sinks [list srams [$cell find_pin clk]]
  }
}

# latency of every sink
set latency {}
set unclocked 0
set ideal 0
foreach sink $sinks {
  lassign $sink kind pin
  set transition [active_transition $pin]
  if {$transition eq ""} {
    continue
  }
  set found [arrivals $pin $transition]
  if {[dict size $found] == 0} {
    incr unclocked
    puts "clock_latency: no clock reaches [sta::get_full_name $pin]"
  }
  dict for {clock time} $found {
    if {$time eq "ideal"} {
      incr ideal
    } else {
      dict lappend latency $clock [list $kind $time $pin]
    }
  }
}

# table
set over 0
puts ""
puts [format "latest clock arrival in ps at %s, limit %g ps" $corner $limit]
puts [format "%-9s %-10s %6s %8s %8s %8s %8s %6s  %s" clock sinks pins min mean max skew over "latest pin"]
foreach clock [lsort [dict keys $latency]] {
  set entries [dict get $latency $clock]
  set kinds [lsort -unique [lmap entry $entries {lindex $entry 0}]]
  if {[llength $kinds] > 1} {
    lappend kinds all
  }
  foreach kind $kinds {
    set times {}
    set latest ""
    set latest_time -1e30
    set kind_over 0
    foreach entry $entries {
      lassign $entry entry_kind time pin
      if {$kind ne "all" && $kind ne $entry_kind} {
        continue
      }
      lappend times $time
      if {$time > $limit} {
        incr kind_over
      }
      if {$time > $latest_time} {
        set latest_time $time
        set latest [sta::get_full_name $pin]
      }
    }
    set minimum [tcl::mathfunc::min {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "%-9s %-10s %6d %8.1f %8.1f %8.1f %8.1f %6d  %s" $clock $kind [llength $times] \
      $minimum $mean $latest_time [expr {$latest_time - $minimum}] $kind_over $latest]
  }
  foreach entry $entries {
    if {[lindex $entry 1] > $limit} {
      incr over
    }
  }
}
puts ""

# a tree that was never built still has its sinks on the port net
set problems {}
foreach clock [sta::all_clocks] {
  set name [sta::get_name $clock]
  set port [sta::get_full_name [lindex [$clock sources] 0]]
  set port_net [[$block findBTerm $port] getNet]
  set flat 0
  foreach sink $sinks {
    set net [[lindex $sink 1] net]
    if {$net ne "NULL" && [sta::get_full_name $net] eq [$port_net getName]} {
      incr flat
    }
  }
  if {$flat > 0} {
    lappend problems "$name has no tree with $flat sinks on the port net"
  }
  if {![dict exists $latency $name]} {
    lappend problems "no sink of $name found"
  }
}
if {$unclocked > 0} {
  lappend problems "$unclocked sinks without a clock"
}
if {$ideal > 0} {
  lappend problems "$ideal sinks on an ideal clock"
}
if {$over > 0} {
  lappend problems [format "%d pins over %g ps" $over $limit]
}
if {[llength $problems] > 0} {
  fail [join $problems ", "]
}
puts "clock_latency: PASS"

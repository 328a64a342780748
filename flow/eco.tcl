set corners {SS FF}
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/slvt_share.tcl

# extract and repair read the routed block, route the repaired one
set step [expr {[info exists ::env(FLOW_ECO_STEP)] ? $::env(FLOW_ECO_STEP) : ""}]
if {$step ni {extract repair route}} {
  error "eco: FLOW_ECO_STEP is '$step', not extract, repair or route"
}
load_stage [dict get {extract route repair route route eco_repair} $step]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# as at the tree, scan_en stays free for hold and its setup is left to the
# shift mode
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# parasitics from the routing, the same set for both corners. the platform
# gives M8 and M9 no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X

# extraction rewrites the wires that it reads, and the detailed router takes
# the rewritten block for broken routing. the routed block is therefore
# extracted in a session of its own, and the ECO database is written before
# its own extraction.
set route_spef $build/eco_route.spef
if {$step eq "extract"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $route_spef
  exit
}

proc report_eco {label} {
  global build
  foreach corner {SS FF} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner > $build/eco_${label}_electrical_$corner.rpt
    set misses [regexp -all -line {VIOLATED} [exec cat $build/eco_${label}_electrical_$corner.rpt]]
    puts "eco: $label, $misses electrical misses at $corner"
  }
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -scenes SS
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -scenes FF
  report_tns -digits 1
  puts [format "eco: %s, worst setup slack %.1f ps, tns %.1f ps, worst hold slack %.1f ps" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

if {$step eq "repair"} {
  foreach corner {SS FF} {
    read_spef -corner $corner $route_spef
  }
  report_eco before
  file delete $build/eco_stuck_nets.txt

  # state of the routed layout, without fill
  remove_fillers
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    return [lsort $pins]
  }
  set routed_pins [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set routed_pins [$net getName] [net_pins $net]
    }
  }

  # repair on the extracted parasitics, with the global route kept open for
  # the nets that change. on pass 3 the slew repair after a global-route
  # estimate found 8 of the 60 nets that sign-off listed over the limit, whose
  # estimates were 40 to 72% of their routed slew. on pass 5 that estimate
  # stopped once the netlist had changed (EST-0005), and after a global route
  # of the changes the repair stopped on a tree it could not build (RSZ-0074).
  # new nets have no parasitics until they are routed.
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -start_incremental

  # clock leaves. sign-off holds clock-pin slew to 60 ps at TT, about 72 ps
  # at SS on this tree, and repair_design leaves clock nets alone. a tree
  # buffer whose pins read over 65 ps at SS becomes a BUFx24; on the pass 5
  # tree these were clk_fe leaves that drive 10 to 13 ICGx8DC clock pins.
  set clock_drivers {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max_rise] > 65.0} {
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        lappend clock_drivers [get_cells -of_objects $driver]
      }
    }
  }
  set strongest [lindex [get_lib_cells */BUFx24_ASAP7_75t_SL] 0]
  foreach cell [lsort -unique $clock_drivers] {
    set master [get_property $cell ref_name]
    if {[string match BUF* $master] && $master ne "BUFx24_ASAP7_75t_SL"} {
      replace_cell $cell $strongest
      puts "eco: clock driver [get_full_name $cell] $master to BUFx24_ASAP7_75t_SL"
    } else {
      puts "eco: clock driver [get_full_name $cell] ($master) over 65 ps at SS left as it is"
    }
  }

  # a leaf whose pins still read over 65 ps with a BUFx24 is split. a second
  # BUFx24 on the same parent net takes the half of the leaf's pins on the
  # side of the wider spread that lies away from the driver, and stands at
  # their centre, so both halves keep the leaf's depth in the tree. on pass 5
  # such a clk_fe leaf drove 12 ICGx8DC clock pins and 5 flops, and sign-off
  # read 73.4 ps at TT at the flops.
  set split_drivers {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max_rise] > 65.0} {
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        set cell [get_cells -of_objects $driver]
        if {[get_property $cell ref_name] eq "BUFx24_ASAP7_75t_SL"} {
          lappend split_drivers [get_full_name $cell]
        }
      }
    }
  }
  set split_index 0
  foreach name [lsort -unique $split_drivers] {
    set driver [$block findInst $name]
    set leaf [[$driver findITerm Y] getNet]
    set parent [[$driver findITerm A] getNet]
    lassign [$driver getLocation] driver_x driver_y
    set sinks {}
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
      }
    }
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set ordered [lsort -integer -index $axis $sinks]
    set half [expr {[llength $ordered] / 2}]
    set low [lrange $ordered 0 [expr {$half - 1}]]
    set high [lrange $ordered $half end]
    set driver_position [expr {$axis == 1 ? $driver_x : $driver_y}]
    set far [expr {abs([lindex $low 0 $axis] - $driver_position) > abs([lindex $high end $axis] - $driver_position) ? $low : $high}]
    set buffer clock_split_buffer_$split_index
    set net_name clock_split_$split_index
    set split_net [make_net $net_name]
    make_instance $buffer $strongest
    connect_pin [$parent getName] $buffer/A
    connect_pin $split_net $buffer/Y
    set sum_x 0
    set sum_y 0
    foreach sink $far {
      lassign $sink iterm x y
      set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      disconnect_pin [$leaf getName] $pin_name
      connect_pin $split_net $pin_name
      incr sum_x $x
      incr sum_y $y
    }
    set buffer_inst [$block findInst $buffer]
    $buffer_inst setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $buffer_inst setPlacementStatus PLACED
    [$block findNet [sta::get_full_name $split_net]] setSigType CLOCK
    puts "eco: clock leaf [$leaf getName] split, [llength $far] of [llength $sinks] pins to $buffer"
    incr split_index
  }

  repair_design -slew_margin 20 -cap_margin 10 -verbose
  report_eco extracted_repair
  repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 5 -max_buffer_percent 2 -verbose
  set swapped [limit_slvt 0.25]
  puts "eco: $swapped SLVT cells returned to LVT to hold the share at 25%"

  # only new cells and cells that grew may move. a cell that kept its width
  # is held where it was.
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed $name]} {
      continue
    }
    set old_master [[ord::get_db] findMaster [lindex [dict get $placed $name] 0]]
    if {[$old_master getWidth] == [[$inst getMaster] getWidth]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "eco: [llength $held] cells held in place"

  # a net keeps its wires only if its pins are the same and none of its cells
  # moved or changed master. a swap between the LVT and SLVT flavours of one
  # cell leaves its pins as they were.
  proc flavour {master} {
    regsub {_ASAP7_75t_S?L$} $master {}
  }
  proc net_changed {net} {
    global placed routed_pins
    set name [$net getName]
    if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne [net_pins $net]} {
      return 1
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $placed [$inst getName]]} {
        return 1
      }
      lassign [dict get $placed [$inst getName]] master location orient
      if {[flavour $master] ne [flavour [[$inst getMaster] getName]] ||
          $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        return 1
      }
    }
    return 0
  }
  set rerouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [net_changed $net]} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  set open_nets 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr open_nets
    }
  }
  puts "eco: wires of $rerouted nets destroyed, $open_nets nets to route"
  global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt

  # fill as at routing, ahead of the detailed router, which then keeps its
  # wires clear of the decaps' M1
  set fillers {}
  foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fillers
  check_placement -verbose
  global_connect

  write_db $build/eco_repair.odb
  exit
}

# the router's first pass on a routed block works in tiles of seven global
# cells. a kept wire that ends on a pin exactly at a tile edge gives that pin
# to the tile on the wire's side, and the router stops (DRT-1231, seen on a
# scan enable whose M2 strap crosses an edge) when all the pin's access points
# lie in the other tile. such nets lose their wires and follow their guides.
proc tile_edges {coords} {
  set edges {}
  for {set index 7} {$index < [llength $coords]} {incr index 7} {
    lappend edges [lindex $coords $index]
  }
  return $edges
}
proc edge_within {edges low high} {
  set index [lsearch -sorted -integer -bisect $edges $high]
  if {$index >= 0 && [lindex $edges $index] >= $low} {
    return [lindex $edges $index]
  }
  return ""
}
set grid [$block getGCellGrid]
set x_edges [tile_edges [$grid getGridX]]
set y_edges [tile_edges [$grid getGridY]]
set pin_boxes [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set x_edge [edge_within $x_edges [$box xMin] [$box xMax]]
    set y_edge [edge_within $y_edges [$box yMin] [$box yMax]]
    if {$x_edge ne "" || $y_edge ne ""} {
      dict lappend pin_boxes $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $x_edge $y_edge]
    }
  }
}
set edge_nets {}
dict for {net boxes} $pin_boxes {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set found 0
  while {!$found && [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} {
      continue
    }
    lassign [$decoder getPoint] x y
    foreach box $boxes {
      lassign $box x_low y_low x_high y_high x_edge y_edge
      if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high && ($x eq $x_edge || $y eq $y_edge)} {
        set found 1
        break
      }
    }
  }
  if {$found} {
    lappend edge_nets $net
  }
}
foreach net $edge_nets {
  puts "eco: net [$net getName] ends on a pin at a tile edge"
  odb::dbWire_destroy [$net getWire]
}
puts "eco: wires of [llength $edge_nets] nets ending on pins at tile edges destroyed"

# nets on which an earlier route step stopped
set stuck_file $build/eco_stuck_nets.txt
if {[file exists $stuck_file]} {
  foreach name [split [string trim [exec cat $stuck_file]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: net $name of $stuck_file not in the block"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: wires of net $name destroyed, as the last route stopped on it"
  }
}

# as at routing
set_routing_layers -signal M2-M7 -clock M4-M7

# the router's error carries only its number, so the pins that it stopped on
# are read from its log. their nets are written down for the next route step,
# since a second route in this session would start from the router's own
# half-done copy of the block.
set route_args [list -output_drc $build/eco_drc.rpt -output_maze $build/eco_maze.log -droute_end_iter 64 -verbose 1]
utl::teeStringBegin
set failed [catch {detailed_route {*}$route_args} message]
set route_log [utl::teeStringEnd]
if {$failed} {
  set stuck {}
  foreach {line pin} [regexp -all -inline -line {^\[ERROR DRT-1231\] Pin (\S+) does not have access point} $route_log] {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend stuck [[$iterm getNet] getName]
    }
  }
  if {[llength $stuck] == 0} {
    error "eco: detailed route failed: $message"
  }
  set out [open $stuck_file a]
  puts $out [join [lsort -unique $stuck] \n]
  close $out
  error "eco: detailed route stopped on a pin without access point, net [lsort -unique $stuck] listed in $stuck_file for the next route step"
}
set violations [regexp -all -line {^\s*violation type:} [exec cat $build/eco_drc.rpt]]
if {$violations > 0} {
  error "eco: detailed route left $violations violations, listed in $build/eco_drc.rpt"
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "eco: $unrouted signal nets have no wires"
}
check_antennas -report_file $build/eco_antennas.rpt
check_placement -verbose

write_db $build/eco.odb

# results
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/eco.spef
}
report_eco after
report_cell_usage
lassign [slvt_share] slvt total
puts [format "eco: %d logic cells, SLVT %d (%.1f%%)" $total $slvt [expr {100.0 * $slvt / $total}]]

set corners {SS FF}
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl

# the block after the first ECO, with its extracted parasitics
set source $::env(FLOW_ECO_SOURCE)
read_db $source/eco.odb
read_sdc $sdc_file
set_dont_use [get_lib_cells $dont_use_cells]
source $platform/setRC.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
foreach corner {SS FF} {
  read_spef -corner $corner $source/eco.spef
}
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
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

proc electrical_misses {corner} {
  set report [sta::redirect_string_begin]
  report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner
  set report [sta::redirect_string_end]
  set pins {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)$} $report] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}
foreach corner {SS FF} {
  puts "eco_fix: before, [llength [electrical_misses $corner]] electrical misses at $corner"
}
puts [format "eco_fix: before, worst setup slack %.1f ps, tns %.1f ps, worst hold slack %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# a buffer or inverter on a failing path, or driving a pin over the slew
# limit, that stands more than 20 um from the centre of its loads moves to
# that centre. the first ECO's setup repair judged the nets that it touched
# by a placement estimate, and on the run of 4bcb6cc such a net, from a
# BUFx5 30 um east of its 29 loads, came out 32 ps slower once routed.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
set limit [ord::microns_to_dbu 20.0]
set moved [dict create]
proc relocate {inst reason} {
  global limit moved
  if {[dict exists $moved [$inst getName]] || ![is_repeater $inst] || [$inst getPlacementStatus] ne "PLACED"} {
    if {[string match slew* $reason]} {
      puts "eco_fix: [$inst getName] ([[$inst getMaster] getName], [$inst getPlacementStatus]) stays, $reason"
    }
    return
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    return
  }
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
  }
  if {$loads == 0} {
    return
  }
  set target_x [expr {$sum_x / $loads}]
  set target_y [expr {$sum_y / $loads}]
  lassign [centre $inst] x y
  set distance [expr {abs($target_x - $x) + abs($target_y - $y)}]
  if {$distance <= $limit} {
    if {[string match slew* $reason]} {
      puts [format "eco_fix: %s (%s, %d loads) stays, %.1f um from the centre of its loads, %s" [$inst getName] \
        [[$inst getMaster] getName] $loads [ord::dbu_to_microns $distance] $reason]
    }
    return
  }
  set box [$inst getBBox]
  $inst setLocation [expr {$target_x - [$box getDX] / 2}] [expr {$target_y - [$box getDY] / 2}]
  dict set moved [$inst getName] 1
  puts [format "eco_fix: %s (%s, %d loads) moved %.1f um to the centre of its loads, %s" [$inst getName] \
    [[$inst getMaster] getName] $loads [ord::dbu_to_microns $distance] $reason]
}

# a cell on a failing path first grows one drive step at a time, within its
# family and Vt, while its endpoint gains and hold at FF keeps its margin, and
# a sized cell stays where it is. on pass9 the write-data select of bank 3 ran
# through a BUFx2 with 11 loads (144 ps of slew), and moving its repeaters to
# their loads made the routed path 35 ps slower instead of faster. on the run
# of 65da47b a lane's product path ran through an INVx1 after a BUFx6f with 29
# loads (80 ps), which no buffer step could mend.
set hold_floor [expr {min([sta::worst_slack -min], 3.0)}]
proc endpoint_slack {pin} {
  return [expr {min([get_property $pin slack_max_rise], [get_property $pin slack_max_fall])}]
}
proc drive_strength {size} {
  return [string map {p .} [string trimright $size f]]
}
proc larger_drives {master} {
  global dont_use_cells
  if {![regexp {^([A-Z][A-Z0-9]*)x(\w+)_ASAP7_75t_(S?L)$} $master -> family size vt]} {
    return {}
  }
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $family]} {
    return {}
  }
  set strength [drive_strength $size]
  set larger {}
  set names {}
  foreach lib_cell [get_lib_cells */${family}x*_ASAP7_75t_$vt] {
    lappend names [get_name $lib_cell]
  }
  foreach name [lsort -unique $names] {
    if {![regexp "^${family}x(\\w+)_ASAP7_75t_$vt\$" $name -> other] || [string match *p* $other]} {
      continue
    }
    set barred 0
    foreach pattern $dont_use_cells {
      if {[string match [lindex [split $pattern /] end] $name]} {
        set barred 1
      }
    }
    if {!$barred && [drive_strength $other] > $strength} {
      lappend larger [list [drive_strength $other] $name]
    }
  }
  return [lmap entry [lsort -real -index 0 $larger] {lindex $entry 1}]
}
proc size_up {cell endpoint_pin reason} {
  global hold_floor moved
  set inst [sta::sta_to_db_inst $cell]
  if {[dict exists $moved [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
    return
  }
  set start [[$inst getMaster] getName]
  set best [endpoint_slack $endpoint_pin]
  set kept $start
  foreach next [larger_drives $start] {
    replace_cell $cell [lindex [get_lib_cells */$next] 0]
    set slack [endpoint_slack $endpoint_pin]
    if {$slack <= $best + 0.5 || [sta::worst_slack -min] < $hold_floor} {
      replace_cell $cell [lindex [get_lib_cells */$kept] 0]
      break
    }
    set best $slack
    set kept $next
  }
  if {$kept ne $start} {
    dict set moved [$inst getName] 1
    puts [format "eco_fix: %s %s to %s, endpoint slack %.1f ps, %s" [$inst getName] $start $kept $best $reason]
  }
}

# the paths are read before any cell changes, since a change invalidates them.
# paths within 5 ps are sized too, because sign-off extracts the block again.
set sizing_margin 5.0
set failing {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $sizing_margin -scenes SS] {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      lappend cells [get_cells -of_objects $pin]
    }
  }
  lappend failing [list [get_property $path endpoint] $cells]
}
foreach entry $failing {
  lassign $entry endpoint_pin cells
  foreach cell $cells {
    if {[endpoint_slack $endpoint_pin] < $sizing_margin} {
      size_up $cell $endpoint_pin "path to [get_full_name $endpoint_pin]"
    }
  }
}
puts [format "eco_fix: after sizing, worst setup slack %.1f ps, tns %.1f ps, worst hold slack %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# repeaters of paths that still fail move to their loads. on pass9's trial and
# on the run of 65da47b, moves on paths within 5 ps, or failing by 9 to 12 ps,
# made the routed block 20 to 35 ps worse, so sizing comes first.
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0 -scenes SS] {
  set endpoint [get_full_name [get_property $path endpoint]]
  foreach point [lreverse [get_property $path points]] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      relocate [sta::sta_to_db_inst [get_cells -of_objects $pin]] "path to $endpoint"
    }
  }
}
# a repeater over the slew limit that stands among its loads gets a twin of
# its own master on its input net, which takes the half of the loads on the
# far side of the wider spread and stands at their centre. on the run of
# 4bcb6cc a BUFx24 of the scan enable tree drove 68 pins, and nine of them
# read up to 328 ps at FF, whose pin capacitances are higher than at SS.
set split_index 0
proc split_loads {inst reason} {
  global block split_index moved
  set net [[$inst findITerm Y] getNet]
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL" || [dict exists $moved [$inst getName]]} {
    return
  }
  lassign [centre $inst] driver_x driver_y
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre [$iterm getInst]] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] < 4} {
    return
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
  set master [[$inst getMaster] getName]
  set buffer eco_split_buffer_$split_index
  set split_net [make_net eco_split_$split_index]
  make_instance $buffer [lindex [get_lib_cells */$master] 0]
  connect_pin [$input getName] $buffer/A
  connect_pin $split_net $buffer/Y
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    lassign $sink iterm x y
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    disconnect_pin [$net getName] $pin_name
    connect_pin $split_net $pin_name
    incr sum_x $x
    incr sum_y $y
  }
  set buffer_inst [$block findInst $buffer]
  set box [$buffer_inst getBBox]
  $buffer_inst setLocation [expr {$sum_x / [llength $far] - [$box getDX] / 2}] [expr {$sum_y / [llength $far] - [$box getDY] / 2}]
  $buffer_inst setPlacementStatus PLACED
  dict set moved [$inst getName] 1
  dict set moved $buffer 1
  puts "eco_fix: [$inst getName] ($master) split, [llength $far] of [llength $sinks] loads to $buffer, $reason"
  incr split_index
}

foreach corner {SS FF} {
  foreach name [electrical_misses $corner] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      relocate $inst "slew at $name ($corner)"
      if {![dict exists $moved [$inst getName]] && [is_repeater $inst]} {
        split_loads $inst "slew at $name ($corner)"
      }
    }
  }
}
# in shift mode the core reset port reaches the first hold flop of its
# synchronizer, a path that test_mode switches off in the functional
# constraints, so the flow's hold repair never sees it. on the run of c29bb0f
# it missed hold at FF by 1.8 ps in sign-off, behind two clock balancing
# buffers of that flop. a BUFx2 ahead of its D pin delays it where shift setup
# has over 800 ps to spare.
set reset_hold_pin [get_pins {u_rst_core.hold_stage[0]$_DFF_P_/D}]
set reset_hold_flop [sta::sta_to_db_inst [get_cells -of_objects $reset_hold_pin]]
set box [$reset_hold_flop getBBox]
insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_L] 0] -load_pins $reset_hold_pin \
  -buffer_name eco_reset_hold_buffer -net_name eco_reset_hold \
  -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
dict set moved eco_reset_hold_buffer 1
puts "eco_fix: eco_reset_hold_buffer ahead of [get_full_name $reset_hold_pin]"

puts "eco_fix: [dict size $moved] cells moved"
if {[info exists ::env(FLOW_ECO_FIX_DRY)]} {
  exit
}

# the slew misses left are on nets that the first ECO rerouted, which its
# repair saw only as global-route estimates
repair_design -slew_margin 20 -cap_margin 10 -verbose

# only moved and new cells may move
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed [$inst getName]] && ![dict exists $moved [$inst getName]]} {
    set old_master [[ord::get_db] findMaster [lindex [dict get $placed [$inst getName]] 0]]
    if {[$old_master getWidth] == [[$inst getMaster] getWidth]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco_fix: [llength $held] cells held in place"

# a net keeps its wires only if its pins are the same and none of its cells
# moved or changed footprint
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
    if {[regsub {_ASAP7_75t_S?L$} $master {}] ne [regsub {_ASAP7_75t_S?L$} [[$inst getMaster] getName] {}] ||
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
puts "eco_fix: wires of $rerouted nets destroyed"
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt

# fill as at routing
set fillers {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# the route step of flow/eco.tcl routes, extracts and reports this database
write_db $build/eco_repair.odb

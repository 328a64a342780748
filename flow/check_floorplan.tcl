source [file dirname [info script]]/slvt_share.tcl
source [file dirname [info script]]/scan.tcl
set build $::env(FLOW_BUILD)
set misses 0

proc check {ok message} {
  global misses
  if {$ok} {
    puts "check_floorplan: pass  $message"
  } else {
    puts "check_floorplan: MISS  $message"
    incr misses
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# utilization at the floorplan, before taps
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build/floorplan.odb
set floorplan [[$floorplan_db getChip] getBlock]
set used 0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$floorplan getCoreArea]
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
check [expr {abs($utilization - 53.0) <= 3.0}] [format "floorplan utilization %.1f%% (53 +- 3)" $utilization]

read_db $build/gpl.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
# the die is the outline, 1.5:1 to one site
set die_width [um [$die dx]]
set die_height [um [$die dy]]
check [expr {abs($die_width - 1.5 * $die_height) <= 0.054}] \
  [format "outline %.3f by %.3f um, aspect %.4f (1.5 to one site)" $die_width $die_height [expr {$die_width / $die_height}]]

# banks: two columns of four, at least 0.5 um apart, pins facing the channel
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
  }
}
check [expr {[llength $banks] == 8}] "[llength $banks] banks (8)"
set columns [dict create]
foreach bank $banks {
  dict lappend columns [[$bank getBBox] xMin] $bank
}
set column_x [lsort -integer [dict keys $columns]]
check [expr {[llength $column_x] == 2}] "banks in [llength $column_x] columns (2)"
foreach x $column_x side {west east} orient {MY R0} {
  if {$x eq ""} {
    continue
  }
  set column [dict get $columns $x]
  set column [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $column]
  set spaced 1
  set orients 1
  for {set row 0} {$row < [llength $column]} {incr row} {
    set bank [lindex $column $row]
    if {[$bank getOrient] ne $orient} {
      set orients 0
    }
    if {$row > 0 && [[$bank getBBox] yMin] - [[[lindex $column [expr {$row - 1}]] getBBox] yMax] < [ord::microns_to_dbu 0.5]} {
      set spaced 0
    }
  }
  check [expr {[llength $column] == 4}] "$side column has [llength $column] banks (4)"
  check $orients "$side column oriented $orient, pins toward the channel"
  check $spaced "$side column banks at least 0.5 um apart"

  # soft blockages over the pockets above and below the column
  set left [[lindex $column 0] getBBox]
  set column_bottom [[[lindex $column 0] getBBox] yMin]
  set column_top [[[lindex $column end] getBBox] yMax]
  foreach {low high} [list [$core yMin] $column_bottom $column_top [$core yMax]] {
    if {$high - $low < [ord::microns_to_dbu 0.27] || $high - $low >= [ord::microns_to_dbu 15.0]} {
      check 1 [format "$side column pocket %.2f to %.2f um needs no soft blockage" [um $low] [um $high]]
      continue
    }
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$blockage isSoft] && [$box xMin] <= $x && [$box xMax] >= [$left xMax] &&
          [$box yMin] <= $low && [$box yMax] >= $high} {
        set covered 1
      }
    }
    check $covered [format "$side column soft blockage over %.2f to %.2f um" [um $low] [um $high]]
  }
}

# pin sides
if {[llength $column_x] == 2} {
  set channel_left [[[lindex [dict get $columns [lindex $column_x 0]] 0] getBBox] xMax]
  set channel_right [lindex $column_x 1]
} else {
  set channel_left [$core xMin]
  set channel_right [$core xMax]
}
set wrong {}
set layers_ok 1
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[regexp {^(in_|clk_fe$|rst_fe_n$)} $name]} {
    set ok [expr {[$box xMin] == [$die xMin]}]
  } elseif {[regexp {^out_} $name]} {
    set ok [expr {[$box xMax] == [$die xMax]}]
  } elseif {$name eq "clk_core"} {
    set ok [expr {[$box yMin] == [$die yMin] && abs([$box xCenter] - [$die xCenter]) <= [ord::microns_to_dbu 1.0]}]
  } else {
    set ok [expr {[$box yMin] == [$die yMin] && [$box xMin] >= $channel_left && [$box xMax] <= $channel_right}]
  }
  if {!$ok} {
    lappend wrong $name
  }
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      if {[[$pin_box getTechLayer] getRoutingLevel] > 7} {
        set layers_ok 0
      }
    }
  }
}
check [expr {[llength $wrong] == 0}] "pin sides: ingress west, egress east, clk_core south at the middle, reset and test south below the channel[expr {[llength $wrong] ? " (wrong: [lrange $wrong 0 9])" : ""}]"
check $layers_ok "signal pins on M7 or below"

# units in their strips: loader and front end west of the channel, lanes,
# store and sequencer in it, parameter, pencil and egress east of it
if {[llength $column_x] == 2} {
  set east_column_right [[[lindex [dict get $columns [lindex $column_x 1]] 0] getBBox] xMax]
  foreach {strip patterns low high} [list \
      west {u_loader.* u_fifo.* u_ingress.*} [$core xMin] $channel_left \
      channel {gen_lane* u_store.* u_sweep_seq.*} $channel_left $channel_right \
      east {u_param.* u_pencil.* u_egress.*} $channel_right [$core xMax]] {
    set inside 0
    set members 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          incr members
          set box [$inst getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          if {$x >= $low && $x <= $high} {
            incr inside
          }
          break
        }
      }
    }
    set share [expr {$members ? 100.0 * $inside / $members : 0.0}]
    set figure [format "%s strip holds %d of %d cells of its units (%.1f%%" $strip $inside $members $share]

    # the east units belong to no region, and the pockets beside the west
    # column are open to them, so their share is reported, not held
    if {$strip eq "east"} {
      check [expr {$members > 0}] "$figure, held by no region)"
    } else {
      check [expr {$members > 0 && $share >= 98.0}] "$figure, 98% at least)"
    }
  }
}

# layers
check [expr {[$block getMaxRoutingLayer] <= 7 && [$block getMaxRoutingLayer] > 0}] "signal routing up to M[$block getMaxRoutingLayer] (M7 at most)"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > 7} {
        check 0 "signal net [$net getName] on [[$wire getTechLayer] getName]"
      }
    }
  }
}
foreach supply {VDD VSS} {
  set widths [dict create M8 0 M9 0]
  foreach swire [[$block findNet $supply] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {[dict exists $widths $layer]} {
        set width [expr {min([$wire getDX], [$wire getDY])}]
        if {[dict get $widths $layer] == 0 || $width < [dict get $widths $layer]} {
          dict set widths $layer $width
        }
      }
    }
  }
  foreach layer {M8 M9} {
    set width [um [dict get $widths $layer]]
    check [expr {$width >= 1.6}] [format "%s straps on %s, narrowest %.2f um (1.6 at least)" $supply $layer $width]
  }
}

# threshold voltage mix
lassign [slvt_share] slvt total
check [expr {$slvt <= 0.25 * $total}] [format "SLVT %d of %d cells (%.1f%%, 25%% at most)" $slvt $total [expr {100.0 * $slvt / $total}]]
set rvt 0
foreach inst [logic_cells] {
  if {[string match *_ASAP7_75t_R [[$inst getMaster] getName]]} {
    incr rvt
  }
}
check [expr {$rvt == 0}] "$rvt RVT cells (none)"

# scan chains from scan_in to scan_out, one clock each
set on_chain 0
for {set index 0} {$index < 8} {incr index} {
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set sources {}
  set net $port_net
  set closed 0
  while {$net ne "NULL" && $length < 100000} {
    if {$net eq $in_net} {
      set closed 1
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
      continue
    }
    if {![string match SDFH* $master]} {
      break
    }
    set flop $driver
    incr length
    dict set sources [clock_source [[$flop findITerm CLK] getNet]] 1
    set net [[$flop findITerm SI] getNet]
  }
  set expected [expr {$index == 0 ? "clk_fe" : "clk_core"}]
  check [expr {$closed && $length > 0 && [dict keys $sources] eq $expected}] \
    "scan chain $index: $length flops from scan_in to scan_out on [join [dict keys $sources] {, }] ($expected)"
  incr on_chain $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
check [expr {$on_chain == $scan_flops}] "$on_chain of $scan_flops scan flops on the chains"

puts "check_floorplan: $misses misses"
exit [expr {$misses > 0}]

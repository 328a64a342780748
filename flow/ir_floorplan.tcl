# static drop is judged at the typical corner
set corners {TT}
source [file dirname [info script]]/setup.tcl
load_stage pdn
set block [ord::get_db_block]

# the platform gives M8 and M9 no resistance, so the extraction rules' values are set
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

# logic is unplaced at the floorplan, so its cells are spread evenly over the
# rows, and its power comes from an activity of 0.1 on the inputs
set sites {}
foreach row [$block getRows] {
  set origin [$row getOrigin]
  set spacing [$row getSpacing]
  for {set site 0} {$site < [$row getSiteCount]} {incr site 20} {
    lappend sites [list [expr {[lindex $origin 0] + $site * $spacing}] [lindex $origin 1] [$row getOrient]]
  }
}
set movable {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] && ![[$inst getMaster] isBlock]} {
    lappend movable $inst
  }
}
set step [expr {double([llength $sites]) / [llength $movable]}]
set index 0
foreach inst $movable {
  lassign [lindex $sites [expr {int($index * $step)}]] x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr index
}

set_power_activity -input -activity 0.1
sta::redirect_string_begin
report_power
set power_report [sta::redirect_string_end]
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> total_power
regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> macro_power
set logic_power [expr {$total_power - $macro_power}]
puts [format "ir_floorplan: logic power %.2f mW (activity 0.1 on the inputs)" [expr {1e3 * $logic_power}]]

# banks at one access per cycle
set bank_power 3e-3
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $bank_power
  }
}

# each rail has its own 50 um bump lattice, VSS offset by 25 um in both axes
# from VDD and both centred on the die. a bank column without a bump of a
# rail over it gets that rail's bumps at its centre on the lattice rows that
# it spans, and a lattice bump whose pad would overlap one of them is moved
# onto the column. with one bump at the middle only, the far banks of the
# west column dropped 1.94% at this stage.
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set pad 16.0
set pitch 50.0
set bumps [dict create VDD {} VSS {}]
set rows [dict create VDD {} VSS {}]
foreach {net offset} {VDD -12.5 VSS 12.5} {
  set x0 [expr {fmod($die_width / 2 + $offset, $pitch)}]
  set y0 [expr {fmod($die_height / 2 + $offset, $pitch)}]
  for {set y $y0} {$y < $die_height} {set y [expr {$y + $pitch}]} {
    dict lappend rows $net $y
  }
  for {set x $x0} {$x < $die_width} {set x [expr {$x + $pitch}]} {
    for {set y $y0} {$y < $die_height} {set y [expr {$y + $pitch}]} {
      if {$x >= $pad / 2 && $x <= $die_width - $pad / 2 && $y >= $pad / 2 && $y <= $die_height - $pad / 2} {
        dict lappend bumps $net [list $x $y]
      }
    }
  }
}
set columns [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set left [ord::dbu_to_microns [$box xMin]]
    set bottom [ord::dbu_to_microns [$box yMin]]
    set top [ord::dbu_to_microns [$box yMax]]
    if {[dict exists $columns $left]} {
      lassign [dict get $columns $left] right low high
      dict set columns $left [list $right [expr {min($low, $bottom)}] [expr {max($high, $top)}]]
    } else {
      dict set columns $left [list [ord::dbu_to_microns [$box xMax]] $bottom $top]
    }
  }
}
foreach net {VDD VSS} {
  dict for {left span} $columns {
    lassign $span right low high
    set covered 0
    foreach bump [dict get $bumps $net] {
      if {[lindex $bump 0] >= $left && [lindex $bump 0] <= $right} {
        set covered 1
      }
    }
    if {$covered} {
      continue
    }
    set x [expr {($left + $right) / 2}]
    foreach y [dict get $rows $net] {
      if {$y < $low || $y > $high} {
        continue
      }
      set kept {}
      foreach bump [dict get $bumps $net] {
        lassign $bump bump_x bump_y
        if {abs($bump_x - $x) >= $pad || abs($bump_y - $y) >= $pad} {
          lappend kept $bump
        }
      }
      lappend kept [list $x $y]
      dict set bumps $net $kept
    }
  }
}

# each bump feeds every M9 strap of its rail under its pad
set voltage [dict create VDD 0.7 VSS 0.0]
set result 0
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [ord::dbu_to_microns [$wire xMin]] [ord::dbu_to_microns [$wire xMax]] \
        [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire yMax]]]
    }
  }
  set source_file $build/ir_$net.vsrc
  set stream [open $source_file w]
  set points 0
  foreach bump [dict get $bumps $net] {
    lassign $bump x y
    foreach strap $straps {
      lassign $strap left right bottom top
      set centre [expr {($left + $right) / 2}]
      if {abs($centre - $x) <= $pad / 2 && $y >= $bottom && $y <= $top} {
        puts $stream [format "%.3f, %.3f, %.3f, %.2f" $centre $y [expr {$right - $left}] [dict get $voltage $net]]
        incr points
      }
    }
  }
  close $stream
  puts "ir_floorplan: $net [llength [dict get $bumps $net]] bumps, $points source points"
  foreach bump [dict get $bumps $net] {
    puts [format "ir_floorplan:   %s bump at (%.1f, %.1f)" $net {*}$bump]
  }

  set_pdnsim_net_voltage -net $net -voltage [dict get $voltage $net]
  analyze_power_grid -net $net -vsrc $source_file -voltage_file $build/ir_$net.voltage.csv
}

# worst drop per rail against 2% of 0.7 V
set limit_mv 14.0
foreach net {VDD VSS} {
  set worst 0.0
  set stream [open $build/ir_$net.voltage.csv r]
  gets $stream
  while {[gets $stream line] >= 0} {
    set value [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? 0.7 - $value : $value}]
    if {$drop > $worst} {
      set worst $drop
    }
  }
  close $stream
  set verdict [expr {1e3 * $worst <= $limit_mv ? "pass" : "FAIL"}]
  puts [format "ir_floorplan: %s worst drop %.2f mV (%.2f%%), limit %.1f mV, %s" \
    $net [expr {1e3 * $worst}] [expr {100 * $worst / 0.7}] $limit_mv $verdict]
  if {$verdict eq "FAIL"} {
    set result 1
  }
}
exit $result

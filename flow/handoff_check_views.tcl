set handoff_dir $::env(FLOW_HANDOFF)
set failures 0
proc fail {message} {
  puts "handoff check: FAIL $message"
  incr ::failures
}

read_db $::env(FLOW_FINAL)/final.odb
set block [ord::get_db_block]
set die [$block getDieArea]

# abstract against the database
tee -variable log [list read_lef -library $handoff_dir/swale_doa.lef]
foreach line [split $log "\n"] {
  if {[regexp {^\[(WARNING|ERROR)} $line]} {
    fail "swale_doa.lef: $line"
  }
}
set master [[ord::get_db] findMaster swale_doa]
if {$master eq "NULL"} {
  error "handoff check: swale_doa.lef holds no swale_doa macro"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fail "swale_doa.lef: size [$master getWidth] by [$master getHeight], die [$die dx] by [$die dy]"
}
set signal_pins 0
set pins 0
foreach bterm [$block getBTerms] {
  set mterm [$master findMTerm [$bterm getName]]
  if {$mterm eq "NULL"} {
    fail "swale_doa.lef: no pin [$bterm getName]"
    continue
  }
  set expected {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend expected [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # the supply pins also take the M8 straps of the mesh
  if {[$bterm getSigType] in {POWER GROUND} && [lsearch -index 0 $expected M8] < 0} {
    foreach swire [[$bterm getNet] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M8"} {
          lappend expected [list M8 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
  }
  set found {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[lsort $expected] ne [lsort $found]} {
    fail "swale_doa.lef: pin [$bterm getName] has [llength $found] shapes, the database [llength $expected]"
  }
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_pins
  }
  incr pins
}
foreach name {VDD VSS} {
  set layers {}
  foreach mpin [[$master findMTerm $name] getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr layers [[$box getTechLayer] getName]
    }
  }
  if {![dict exists $layers M8] || ![dict exists $layers M9]} {
    fail "swale_doa.lef: $name has shapes on [dict keys $layers] only"
  }
  puts "handoff check: swale_doa.lef $name shapes $layers"
}
set covered {}
foreach box [$master getObstructions] {
  if {[$box xMin] <= [$die xMin] && [$box yMin] <= [$die yMin] && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
    lappend covered [[$box getTechLayer] getName]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {$layer ni $covered} {
    fail "swale_doa.lef: $layer is not obstructed over the whole outline"
  }
}
puts "handoff check: swale_doa.lef $pins pins ($signal_pins signal) as in the database, obstructions over the outline on [lsort $covered]"

# timing models
foreach corner {ss ff tt} {
  set liberty_file $handoff_dir/swale_doa_$corner.lib
  tee -variable log [list read_liberty $liberty_file]
  foreach line [split $log "\n"] {
    if {[regexp {^\[(WARNING|ERROR)} $line]} {
      fail "swale_doa_$corner.lib: $line"
    }
  }
  set library [sta::find_liberty swale_doa_$corner]
  if {$library eq "NULL" || [$library find_liberty_cell swale_doa] eq "NULL"} {
    error "handoff check: swale_doa_$corner.lib holds no cell swale_doa"
  }

  set stream [open $liberty_file]
  set text [read $stream]
  close $stream
  if {![regexp {comment : "estimate: [^"]+"} $text]} {
    fail "swale_doa_$corner.lib: no estimate note in the header"
  }

  # an output's capacitance is its routed wire, which is zero without parasitics
  set outputs 0
  set bare 0
  foreach {match name capacitance} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : output;\s*capacitance : ([0-9.]+);} $text] {
    incr outputs
    if {$capacitance == 0} {
      incr bare
    }
  }
  set model_pins [llength [regexp -all -inline {pin\("[^"]+"\) \{} $text]]
  if {$model_pins != $pins} {
    fail "swale_doa_$corner.lib: $model_pins pins, the database $pins"
  }
  if {$outputs == 0 || $bare > 0} {
    fail "swale_doa_$corner.lib: $bare of $outputs outputs have no wire capacitance"
  }
  set arcs [llength [regexp -all -inline {timing_type : (rising_edge|setup_rising|hold_rising)} $text]]
  puts "handoff check: swale_doa_$corner.lib $model_pins pins, $outputs outputs, $bare without wire capacitance, $arcs clocked arcs"
}

foreach corner {ss ff tt} {
  set stream [open $handoff_dir/swale_doa_$corner.spef]
  set header [list [gets $stream] [gets $stream]]
  close $stream
  if {![string match {// estimate: *} [lindex $header 1]]} {
    fail "swale_doa_$corner.spef: no estimate note in the header"
  }
}

if {$failures > 0} {
  puts "handoff check: views FAIL ($failures)"
  exit 1
}
puts "handoff check: views PASS"

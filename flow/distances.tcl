# wire distances of the bank paths on a placed database: from each bank's
# read-data pins to the registers that take the word, and from the loader's
# registers to each bank's write-data pins
set db_file $::env(FLOW_DB)
read_db $db_file
set block [ord::get_db_block]

proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc centre {object} {
  set box [$object getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# registers reached from a pin through at most depth cells, either way
proc registers_from {iterm direction depth} {
  set found {}
  set frontier [list $iterm]
  for {set level 0} {$level < $depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach pin $frontier {
      set net [$pin getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {$direction eq "forward" ? ![$other isInputSignal] : ![$other isOutputSignal]} {
          continue
        }
        set inst [$other getInst]
        if {[is_register $inst]} {
          dict set found [$inst getName] $inst
          continue
        }
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        foreach cell_pin [$inst getITerms] {
          if {$direction eq "forward" ? [$cell_pin isOutputSignal] : [$cell_pin isInputSignal]} {
            lappend next $cell_pin
          }
        }
      }
    }
    set frontier $next
  }
  return [dict values $found]
}

foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set read_longest 0.0
  set write_longest 0.0
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match rd_out* $pin]} {
      foreach register [registers_from $iterm forward 6] {
        if {[string match gen_lane* [$register getName]]} {
          set read_longest [expr {max($read_longest, [distance [centre $iterm] [centre $register]])}]
        }
      }
    } elseif {[string match wd_in* $pin]} {
      foreach register [registers_from $iterm backward 6] {
        if {[string match u_loader.* [$register getName]]} {
          set write_longest [expr {max($write_longest, [distance [centre $iterm] [centre $register]])}]
        }
      }
    }
  }
  puts [format "distances: %-28s read data to lane registers %6.1f um, loader registers to write data %6.1f um" \
    [$inst getName] $read_longest $write_longest]
}

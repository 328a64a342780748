proc logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      lappend cells $inst
    }
  }
  return $cells
}

proc slvt_share {} {
  set total 0
  set slvt 0
  foreach inst [logic_cells] {
    incr total
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  return [list $slvt $total]
}

# SLVT cells go back to LVT, most slack first, until the share is at the cap
proc limit_slvt {cap} {
  lassign [slvt_share] slvt total
  set excess [expr {$slvt - int(floor($cap * $total))}]
  if {$excess <= 0} {
    return 0
  }
  set ranked {}
  foreach inst [logic_cells] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $name]} {
      continue
    }
    set slack 1e9
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "" && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    lappend ranked [list $slack $inst [regsub {_SL$} $name {_L}]]
  }
  set swapped 0
  foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
    lassign $entry slack inst lvt_name
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$lvt_name] 0]
    incr swapped
  }
  return $swapped
}

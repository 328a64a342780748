# split a clock gate with many sinks into one gate a cluster of sinks, so
# that each gate drives a shallow subtree. the clusters are a grid of
# columns by x and rows by y with equal counts, and every copy takes the
# gate's own clock, enable and test enable.
proc split_clock_gate {gate max_sinks} {
  set block [ord::get_db_block]
  set gclk [[$gate findITerm GCLK] getNet]
  set keyed {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend keyed [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set count [expr {int(ceil(double([llength $keyed]) / $max_sinks))}]
  if {$count < 2} {
    return 0
  }
  set columns [expr {int(ceil(sqrt($count)))}]
  set rows [expr {int(ceil(double($count) / $columns))}]
  set keyed [lsort -integer -index 0 $keyed]
  set per_column [expr {int(ceil(double([llength $keyed]) / $columns))}]
  set clusters {}
  for {set column 0} {$column < $columns} {incr column} {
    set members [lsort -integer -index 1 [lrange $keyed [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
    set per_row [expr {int(ceil(double([llength $members]) / $rows))}]
    for {set row 0} {$row < $rows} {incr row} {
      set cluster [lrange $members [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]
      if {[llength $cluster] > 0} {
        lappend clusters $cluster
      }
    }
  }

  set master [lindex [get_lib_cells */[[$gate getMaster] getName]] 0]
  set base [regsub -all {[^A-Za-z0-9_]} [$gate getName] _]
  set gate_nets {}
  foreach pin {CLK ENA SE} {
    lappend gate_nets $pin [[[$gate findITerm $pin] getNet] getName]
  }
  set index 0
  foreach cluster [lrange $clusters 1 end] {
    incr index
    set copy ${base}_split_$index
    make_instance $copy $master
    foreach {pin net} $gate_nets {
      connect_pin $net $copy/$pin
    }
    set copy_net [make_net ${copy}_gclk]
    connect_pin $copy_net $copy/GCLK
    set sum_x 0
    set sum_y 0
    foreach entry $cluster {
      lassign $entry x y pin
      disconnect_pin [$gclk getName] $pin
      connect_pin $copy_net $pin
      incr sum_x $x
      incr sum_y $y
    }
    set copy_inst [$block findInst $copy]
    $copy_inst setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
    $copy_inst setPlacementStatus PLACED
    [$block findNet [sta::get_full_name $copy_net]] setSigType CLOCK
  }

  # the original gate moves to the centre of the cluster that it keeps
  set sum_x 0
  set sum_y 0
  foreach entry [lindex $clusters 0] {
    incr sum_x [lindex $entry 0]
    incr sum_y [lindex $entry 1]
  }
  $gate setLocation [expr {$sum_x / [llength [lindex $clusters 0]]}] [expr {$sum_y / [llength [lindex $clusters 0]]}]
  return [llength $clusters]
}

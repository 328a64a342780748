# sinks {x y pin} cut in two at the median of the longer side of their
# bounding box, again and again, until no part holds more than max_sinks or
# spans more than max_span (width plus height, in database units). the parts
# are compact, so that a gate drives them within the clock slew limit.
proc bisect_sinks {keyed max_sinks max_span} {
  set xs [lmap entry $keyed {lindex $entry 0}]
  set ys [lmap entry $keyed {lindex $entry 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $keyed] < 2 || ([llength $keyed] <= $max_sinks && $width + $height <= $max_span)} {
    return [list $keyed]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $keyed]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span] \
            [bisect_sinks [lrange $sorted $half end] $max_sinks $max_span]]
}

# split a clock gate with many sinks into one gate a cluster of sinks, so
# that each gate drives its registers directly. the clusters come from
# bisect_sinks, and every copy takes the gate's own clock, enable and test
# enable.
proc split_clock_gate {gate max_sinks max_span_um} {
  set block [ord::get_db_block]
  set gclk [[$gate findITerm GCLK] getNet]
  set keyed {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend keyed [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set clusters [bisect_sinks $keyed $max_sinks [ord::microns_to_dbu $max_span_um]]
  if {[llength $clusters] < 2} {
    return 0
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

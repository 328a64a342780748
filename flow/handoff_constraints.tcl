# every corner in one session, so that each reference pin suits all three
set corners {SS FF TT}
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
set handoff_dir $::env(FLOW_HANDOFF)
set mode $::env(FLOW_MODE)
read_db $::env(FLOW_FINAL)/final.odb
foreach corner $corners {
  read_spef -corner $corner $handoff_dir/swale_doa_[string tolower $corner].spef
}

# the constraints as sign-off reads them, with the pins that the arrival
# helper picks on this layout
set mode_sdc [file dirname [info script]]/../constraints/$mode.sdc
read_sdc $mode_sdc
set references {}
foreach key [array names ::clock_arrival::chosen] {
  regexp {^([^,]+),(.*)$} $key -> clock pin
  if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
    error "handoff: $clock has two reference pins, [dict get $references $clock] and $pin"
  }
  dict set references $clock $pin
}
dict for {clock pin} $references {
  puts [format "handoff: %s %s reference pin %s" $mode $clock $pin]
}

# resolved copy
set stream [open $mode_sdc]
set lines [split [read $stream] "\n"]
close $stream
set outside {}
set resolved {}
foreach line $lines {
  if {[regexp {^source .*/sdc\.tcl$} $line]} {
    lappend resolved "# each reference pin is the register clock pin nearest the mean arrival of its clock at SS, FF and TT on the routed layout"
    continue
  }
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
    if {![dict exists $references $clock]} {
      error "handoff: no reference pin was picked for $clock"
    }
    dict set outside $variable "-clock $clock -reference_pin \[get_pins {[dict get $references $clock]}\]"
    continue
  }
  dict for {variable words} $outside {
    set line [string map [list "{*}\$$variable" $words] $line]
  }
  lappend resolved $line
}
set text [join $resolved "\n"]
foreach word {at_mean_arrival mean_clock_arrival clock_arrival /opt/signoff} {
  if {[string first $word $text] >= 0} {
    error "handoff: $word is left in the $mode constraints"
  }
}
dict for {variable words} $outside {
  if {[string first "\$$variable" $text] >= 0} {
    error "handoff: \$$variable is left in the $mode constraints"
  }
}
set stream [open $handoff_dir/swale_doa_$mode.sdc w]
puts -nonewline $stream $text
close $stream

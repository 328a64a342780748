source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl

read_db $build/pdn.odb
set block [ord::get_db_block]

# banks placed, inside the core and apart
set core [$block getCoreArea]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
  }
}
foreach bank $banks {
  set box [$bank getBBox]
  if {![$bank isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "gpl: macro [$bank getName] is not placed inside the core"
  }
  foreach other $banks {
    set other_box [$other getBBox]
    if {$other ne $bank &&
        min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin]) &&
        min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin])} {
      error "gpl: macros [$bank getName] and [$other getName] overlap"
    }
  }
}

# clock domain of every flop
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    lappend flops $inst
    dict set domain $inst [clock_source [[$inst findITerm CLK] getNet]]
  }
}

# synchronizer stages stay off the chains. a first stage takes its data only
# from flops of the other clock (a test mux may stand between), and later
# stages follow it directly.
set synchronizer [dict create]
foreach flop $flops {
  set own [dict get $domain $flop]
  set other 0
  set same 0
  foreach source [fanin_sources [[$flop findITerm D] getNet] 4] {
    if {$source eq "port"} {
      continue
    } elseif {$source eq "unknown" || ![dict exists $domain $source] || [dict get $domain $source] eq $own} {
      incr same
    } else {
      incr other
    }
  }
  if {$other > 0 && $same == 0} {
    dict set synchronizer $flop 1
  }
}
foreach pass {1 2} {
  foreach flop $flops {
    set source [driving_flop [[$flop findITerm D] getNet]]
    if {$source ne "" && [dict exists $synchronizer $source] &&
        [dict get $domain $source] eq [dict get $domain $flop]} {
      dict set synchronizer $flop 1
    }
  }
}

# scan flop swap. the edits go through the timing network's own commands,
# because bare database edits leave stale pins in the timing graph.
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [get_nets [$net getName]]
}

set scan_enable [port_net scan_en]
set flop_names {}
foreach flop $flops {
  set name [[$flop getMaster] getName]
  if {[dict exists $synchronizer $flop] || ![regexp {^DFFHQNx(\d)_ASAP7_75t_(S?L)$} $name -> drive vt]} {
    continue
  }
  lappend flop_names [list [$flop getName] SDFHx${drive}_ASAP7_75t_$vt [dict get $domain $flop] [$flop getGroup]]
}
set scan_flops {}
foreach entry $flop_names {
  lassign $entry flop_name scan_master source group
  set pin_nets {}
  foreach pin {CLK D QN} {
    lappend pin_nets $pin [get_nets -of_objects [sta::find_pin $flop_name/$pin]]
  }
  delete_instance [sta::find_instance $flop_name]
  make_instance $flop_name [get_lib_cells */$scan_master]
  foreach {pin net} $pin_nets {
    connect_pin $net [sta::find_pin $flop_name/$pin]
  }
  connect_pin $scan_enable [sta::find_pin $flop_name/SE]
  set scan_flop [$block findInst $flop_name]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  lappend scan_flops $scan_flop
  dict set domain $scan_flop $source
}
global_connect
puts "gpl: [llength $scan_flops] scan flops, [dict size $synchronizer] synchronizer stages left out"

# every supply pin on its net
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "gpl: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr floating
    }
  }
}
if {$floating > 0} {
  error "gpl: $floating unconnected supply pins"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# every constraint must match, read after the swap so that no exception
# refers to a replaced flop
sta::redirect_string_begin
read_sdc $sdc_file
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .* not found\.?$} $sdc_messages]
if {$unmatched > 0} {
  error "gpl: $unmatched constraint objects match nothing in $sdc_file"
}
set_dont_use [get_lib_cells $dont_use_cells]
source $platform/setRC.tcl

# signals up to M7, M8 and M9 for supply only
set_routing_layers -signal M2-M7 -clock M4-M7

# density 0.60 leaves room in the channel for repair and SRAM hold buffers
global_placement -timing_driven -routability_driven -density 0.60

# the strips' regions guide global placement only. repair and clock buffers
# join no group, and inside a region the legalizer would move them away from
# the nets they serve.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# chains by location. clk_fe flops form chain 0 and clk_core flops chains 1 to
# 7, each a run of the flops in a serpentine over 10 um columns.
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {int([ord::dbu_to_microns $x] / 10.0)}]
    set y_key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $y_key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

set groups [dict create clk_fe {} clk_core {}]
foreach flop $scan_flops {
  set source [dict get $domain $flop]
  if {![dict exists $groups $source]} {
    error "gpl: scan flop [$flop getName] has clock source '$source'"
  }
  dict lappend groups $source $flop
}
set chains {}
lappend chains [serpentine [dict get $groups clk_fe]]
set core_flops [serpentine [dict get $groups clk_core]]
set per_chain [expr {int(ceil([llength $core_flops] / 7.0))}]
for {set chain 0} {$chain < 7} {incr chain} {
  lappend chains [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
}

set index 0
foreach chain $chains {
  if {[llength $chain] == 0} {
    error "gpl: scan chain $index is empty"
  }
  set previous [port_net "scan_in\[$index\]"]
  if {$previous eq ""} {
    set previous [make_net "scan_in_$index"]
    connect_pin $previous [get_ports "scan_in\[$index\]"]
  }
  foreach flop $chain {
    connect_pin $previous [sta::find_pin [$flop getName]/SI]
    set previous [get_nets -of_objects [sta::find_pin [$flop getName]/QN]]
  }

  # the tie cell that held the port low gives way to a buffer from the last
  # flop, because reconnecting the port itself corrupts the timing graph
  set port_net [port_net "scan_out\[$index\]"]
  if {$port_net eq "" || [llength [get_pins -quiet -of_objects $port_net]] > 1} {
    error "gpl: scan_out\[$index\] is not on a net of its own"
  }
  foreach driver [get_pins -quiet -of_objects $port_net -filter "direction == output"] {
    delete_instance [get_cells -of_objects $driver]
  }
  set buffer scan_out_buffer_$index
  make_instance $buffer [get_lib_cells */BUFx2_ASAP7_75t_L]
  connect_pin $previous [sta::find_pin $buffer/A]
  connect_pin $port_net [sta::find_pin $buffer/Y]
  set buffer_inst [$block findInst $buffer]
  $buffer_inst setLocation {*}[[lindex $chain end] getLocation]
  $buffer_inst setPlacementStatus PLACED
  puts "gpl: scan chain $index has [llength $chain] flops"
  incr index
}

estimate_parasitics -placement
puts [format "gpl: worst setup slack %.1f ps, tns %.1f ps (SS, before repair)" [sta::worst_slack -max] [sta::total_negative_slack -max]]

# every endpoint constrained
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
puts -nonewline $unconstrained
if {[string trim $unconstrained] ne ""} {
  error "gpl: unconstrained endpoints"
}

write_db $build/gpl.odb

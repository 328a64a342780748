source [file dirname [info script]]/setup.tcl
load_stage floorplan

set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[[$inst getMaster] getName] ne "fakeram7_128x64"} {
      error "macros: unexpected macro [$inst getName] ([[$inst getMaster] getName])"
    }
    lappend banks $inst
  }
}
if {[llength $banks] != 8} {
  error "macros: [llength $banks] fakeram7_128x64 instances, 8 expected"
}
set banks [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $banks]

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set bank_width 16.72
set bank_height 21.6

# banks of a column stand two rows apart (0.528 um once place_macro has
# snapped them). abutted, the lowest read-data pin
# of each upper bank (rd_out[0], 48 nm above its edge on M4) lay within the
# M4 spacing of the lower bank's obstruction, and the router left one marker
# at each of the six.
set bank_gap 0.54

# keep-out around each bank, for the taps' halo and the channel's edges
set halo 2.0

# two columns of four banks, centred vertically, placed from the data flow.
# the lanes, the store and the sweep sequencer use the banks in every cycle and
# fill the channel between the columns. the loader, FIFO and ingress lie west
# of the west column, next to the input pins, and the parameter and pencil
# units, which the lanes reach only through registered buses, lie east of the
# east column with the egress. each strip is sized from its units' area with
# scan flops in place of the plain ones, at the core's mean utilization, so
# that the three strips are equally full.
proc scan_area {inst} {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(S?L)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc unit_area {block patterns} {
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set area [expr {$area + [scan_area $inst]}]
        break
      }
    }
  }
  return $area
}

set west_units {u_loader.* u_fifo.* u_ingress.* u_rst_fe.*}
set channel_units {gen_lane* u_store.* u_sweep_seq.*}
set core_height [expr {$core_top - $core_bottom}]
set logic_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set logic_area [expr {$logic_area + [scan_area $inst]}]
  }
}
set utilization [expr {$logic_area / (($core_right - $core_left) * $core_height - 8 * $bank_width * $bank_height)}]
set west_width [expr {[unit_area $block $west_units] / ($utilization * $core_height) + $halo}]
set channel_width [expr {[unit_area $block $channel_units] / ($utilization * $core_height)}]
set column_height [expr {4 * $bank_height + 3 * $bank_gap}]
set column_bottom [expr {$core_bottom + round(($core_height - $column_height) / 2 / 0.27) * 0.27}]
if {$column_bottom < $core_bottom} {
  error "macros: core height $core_height um is below the column of $column_height um"
}
set west_x [expr {$core_left + round($west_width / 0.054) * 0.054}]
set east_x [expr {$west_x + $bank_width + round(($channel_width + 2 * $halo) / 0.054) * 0.054}]
if {$east_x + $bank_width > $core_right - 40.0} {
  error "macros: no room east of the columns ($east_x um)"
}
puts [format "macros: logic at %.1f%% of the free core, west strip %.2f um, channel %.2f um, east strip %.2f um" \
  [expr {100.0 * $utilization}] \
  [expr {$west_x - $core_left}] [expr {$east_x - $west_x - $bank_width}] [expr {$core_right - $east_x - $bank_width}]]

# bank pins are on the west edge, so the west column is mirrored to face the channel
for {set row 0} {$row < 4} {incr row} {
  set y [expr {$column_bottom + $row * ($bank_height + $bank_gap)}]
  place_macro -macro_name [[lindex $banks $row] getName] -location [list $west_x $y] -orientation MY
  place_macro -macro_name [[lindex $banks [expr {$row + 4}]] getName] -location [list $east_x $y] -orientation R0
}
foreach bank $banks {
  $bank setPlacementStatus FIRM
}

# keep-outs
set pocket_limit 15.0
foreach column_x [list $west_x $east_x] {
  set placed_bottom $core_top
  set placed_top $core_bottom
  foreach bank $banks {
    set box [$bank getBBox]
    if {abs([ord::dbu_to_microns [$box xMin]] - $column_x) < 1.0} {
      set placed_bottom [expr {min($placed_bottom, [ord::dbu_to_microns [$box yMin]])}]
      set placed_top [expr {max($placed_top, [ord::dbu_to_microns [$box yMax]])}]
      set left [expr {[ord::dbu_to_microns [$box xMin]] - $halo}]
      set right [expr {[ord::dbu_to_microns [$box xMax]] + $halo}]
    }
  }
  foreach {low high} [list $core_bottom $placed_bottom $placed_top $core_top] {
    # a narrow pocket above or below a column traps logic that then routes
    # around the banks, so global placement stays out of pockets under 15 um.
    # repair buffers may still go there, and wider pockets hold ordinary logic.
    if {$high - $low < 0.27 || $high - $low >= $pocket_limit} {
      continue
    }
    set blockage [odb::dbBlockage_create $block \
      [ord::microns_to_dbu $left] [ord::microns_to_dbu $low] \
      [ord::microns_to_dbu $right] [ord::microns_to_dbu $high]]
    $blockage setSoft
  }
}

# placement regions for the west strip and the channel, each unit by its
# instance names. neither holds a bank, because global placement does not
# count a fixed macro inside a region. the rest, the parameter, pencil and egress units among it,
# is placed in the core outside both. global placement keeps the members
# inside, and flow/gpl.tcl removes the regions once it is done, so that
# repair and clock buffers, which join no group, stay beside the cells they
# serve.
foreach {name units left right} [list \
    west $west_units $core_left [expr {$west_x - $halo}] \
    channel $channel_units [expr {$west_x + $bank_width + $halo}] [expr {$east_x - $halo}]] {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $core_bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $core_top]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $units {
      if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts [format "macros: region %s %.2f to %.2f um, %d cells" $name $left $right $members]
}

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

foreach bank $banks {
  set box [$bank getBBox]
  puts [format "macros: %-40s %-3s (%.3f, %.3f)" [$bank getName] [$bank getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
write_db $build/macros.odb

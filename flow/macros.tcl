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

# two columns of four banks, centred vertically. the free width is
# shared by the planned cell counts: loader and FIFO west (0.18), pencil
# control and egress east (0.16), lanes, parameter unit and bank select in the
# channel between the columns.
set free_width [expr {$core_right - $core_left - 2 * $bank_width}]
set column_height [expr {4 * $bank_height + 3 * $bank_gap}]
set column_bottom [expr {$core_bottom + round(($core_top - $core_bottom - $column_height) / 2 / 0.27) * 0.27}]
if {$column_bottom < $core_bottom} {
  error "macros: core height [expr {$core_top - $core_bottom}] um is below the column of $column_height um"
}
set west_x [expr {$core_left + round(0.18 * $free_width / 0.054) * 0.054}]
set east_x [expr {$core_right - round(0.16 * $free_width / 0.054) * 0.054 - $bank_width}]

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
set halo 2.0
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

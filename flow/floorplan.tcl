source [file dirname [info script]]/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_verilog $build/synth.v
link_design swale_doa
read_sdc $sdc_file
set_dont_use [get_lib_cells $dont_use_cells]

# core from the synthesized area
set cell_area 0.0
set bank_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set bank_area [expr {$bank_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# the banks count at their own size (eight of 16.72 x 21.6 um)
set utilization 0.53
set core_area [expr {($cell_area + $bank_area) / $utilization}]

# The die is the 1.5:1 outline, so the core is the die less the pin margin on every side and is
# slightly wider than 1.5:1. Its height solves (1.5 (h + 2 m) - 2 m) h = core area and is rounded
# to row pairs, and it comes down by row pairs while the die would pass 37,600 um2.
set aspect 1.5
set margin 2.16
set row_pair 0.54
set site_width 0.054
set die_limit 37600.0
set exact_height [expr {(sqrt($margin * $margin + 4 * $aspect * $core_area) - $margin) / (2 * $aspect)}]
set core_height [expr {round($exact_height / $row_pair) * $row_pair}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {round($die_height * $aspect / $site_width) * $site_width}]
while {$die_width * $die_height > $die_limit} {
  set core_height [expr {$core_height - $row_pair}]
  set die_height [expr {$core_height + 2 * $margin}]
  set die_width [expr {round($die_height * $aspect / $site_width) * $site_width}]
}
set core_width [expr {$die_width - 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, banks %.1f um2, die %.2f x %.2f um (%.0f um2), core %.2f x %.2f um (%.0f um2), utilization %.1f%%" \
  $cell_area $bank_area $die_width $die_height [expr {$die_width * $die_height}] \
  $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {100.0 * ($cell_area + $bank_area) / ($core_width * $core_height)}]]

write_db $build/floorplan.odb

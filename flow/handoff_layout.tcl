set handoff_dir $::env(FLOW_HANDOFF)
file mkdir $handoff_dir
read_db $::env(FLOW_FINAL)/final.odb
set block [ord::get_db_block]

# netlists
write_verilog $handoff_dir/swale_doa.v
write_verilog -include_pwr_gnd $handoff_dir/swale_doa_pg.v

# the power grid gives its pins on M9 only, so the M8 straps join the same
# pin shapes before the abstract is written. the database is not saved.
set m8 [[ord::get_db_tech] findLayer M8]
foreach name {VDD VSS} {
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  if {[lsearch -exact [lmap box [$bpin getBoxes] {$box getTechLayer}] $m8] >= 0} {
    continue
  }
  set added 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m8} {
        odb::dbBox_create $bpin $m8 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        incr added
      }
    }
  }
  if {$added == 0} {
    error "handoff: $name has no M8 straps"
  }
  puts "handoff: $name pin takes $added M8 straps"
}

# abstract
set lef_file $handoff_dir/swale_doa.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# the obstructions stop at the bounding box of the shapes, which can lie
# inside the outline, so they are widened to the whole die
set die [$block getDieArea]
set outline [format "RECT  %g %g %g %g ;" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  ord::dbu_to_microns $value
}]]
set stream [open $lef_file]
set text [read $stream]
close $stream
set start [string first "\n  OBS\n" $text]
if {$start < 0} {
  error "handoff: no obstructions in $lef_file"
}
set obstructions [string range $text $start end]
regsub -all {RECT\s+[-0-9.e]+ [-0-9.e]+ [-0-9.e]+ [-0-9.e]+ ;} $obstructions $outline obstructions
set stream [open $lef_file w]
puts -nonewline $stream "[string range $text 0 [expr {$start - 1}]]$obstructions"
close $stream

source [file dirname [info script]]/setup.tcl
load_stage macros

# channel between the bank columns
set block [ord::get_db_block]
set column_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend column_edges [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] xMax]]
  }
}
set column_edges [lsort -real -unique $column_edges]
set channel_left [lindex $column_edges 1]
set channel_right [lindex $column_edges end-1]

# clk_core enters at the middle of the south edge. most of its registers lie
# in the parameter and pencil units east of the banks, and the middle keeps
# the longest branch of the tree to half the core's width.
set die [$block getDieArea]
set die_centre [expr {round(([ord::dbu_to_microns [$die xMin]] + [ord::dbu_to_microns [$die xMax]]) / 2 / 0.054) * 0.054}]
place_pin -pin_name clk_core -layer M5 -location [list $die_centre 0] -pin_size {0.024 0.084} -force_to_die_boundary

set_io_pin_constraint -region left:* -pin_names [get_ports {in_* clk_fe rst_fe_n}]
set_io_pin_constraint -region right:* -pin_names [get_ports out_*]
set_io_pin_constraint -region bottom:[expr {$channel_left + 5}]-[expr {$channel_right - 5}] \
  -pin_names [get_ports {rst_core_n test_mode scan_en scan_in* scan_out*}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $build/pins.odb

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/slvt_share.tcl
load_stage gpl
set block [ord::get_db_block]
set core [$block getCoreArea]

# signals up to M7, M8 and M9 for supply only
set_routing_layers -signal M2-M7 -clock M4-M7

estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
set swapped [limit_slvt 0.25]
puts "place: $swapped SLVT cells returned to LVT to hold the share at 25%"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# results
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
puts -nonewline $unconstrained
if {[string trim $unconstrained] ne ""} {
  error "place: unconstrained endpoints"
}

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_worst_slack -max -digits 1
report_tns -digits 1
report_cell_usage
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
lassign [slvt_share] slvt total
puts [format "place: worst setup slack %.1f ps, tns %.1f ps (SS, OCV and uncertainty)" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts [format "place: %d logic cells, utilization %.1f%%, SLVT %d (%.1f%%)" \
  $total [expr {100.0 * $cell_area / $core_area}] $slvt [expr {100.0 * $slvt / $total}]]

write_db $build/place.odb

set corners {SS FF}
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/slvt_share.tcl
load_stage cts
set_propagated_clock [all_clocks]

# as at the tree, scan_en stays free for hold and its setup is left to the
# shift mode
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# signals up to M7, M8 and M9 for supply only
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/grt_congestion.rpt -verbose

# repair with global-route parasitics
estimate_parasitics -global_routing
# routed wires came out 1.3 to 2.2 times the estimate on the nets that broke
# the slew limit after routing on pass 3, mostly on M2 to M4, so repair here
# keeps 20% of the limit in hand
repair_design -slew_margin 20
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -max_buffer_percent 15 -verbose
set swapped [limit_slvt 0.25]
puts "grt: $swapped SLVT cells returned to LVT to hold the share at 25%"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt_congestion_repair.rpt

# results
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -scenes FF
report_clock_latency
report_tns -digits 1
lassign [slvt_share] slvt total
puts [format "grt: worst setup slack %.1f ps, tns %.1f ps, worst hold slack %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
puts [format "grt: %d logic cells, SLVT %d (%.1f%%)" $total $slvt [expr {100.0 * $slvt / $total}]]

write_db $build/grt.odb

# one corner a session, so that no view mixes the corners' delays
set corners [list $::env(FLOW_CORNER)]
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
set final_dir $::env(FLOW_FINAL)
set corner_name [string tolower $::env(FLOW_CORNER)]
read_db $final_dir/final.odb

# the Liberty view is written without the port driver model, which would
# otherwise count its delay into every arc
set view_sdc $final_dir/view_$corner_name.sdc
set source [open $sdc_file]
set target [open $view_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# the platform gives M8 and M9 no resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/swale_doa_$corner_name.spef
write_timing_model -library_name swale_doa_$corner_name $final_dir/swale_doa_$corner_name.lib
puts [format "views: %s worst setup slack %.1f ps, worst hold slack %.1f ps (no port drivers)" \
  $::env(FLOW_CORNER) [sta::worst_slack -max] [sta::worst_slack -min]]

# one corner a session, so that no view mixes the corners' delays
set corners [list $::env(FLOW_CORNER)]
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
set final_dir $::env(FLOW_FINAL)
set view_dir [expr {[info exists ::env(FLOW_VIEWS)] ? $::env(FLOW_VIEWS) : $final_dir}]
set corner_name [string tolower $::env(FLOW_CORNER)]
file mkdir $view_dir
read_db $final_dir/final.odb

# the platform gives M8 and M9 no resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# extraction leaves the timer without parasitics, so the SPEF is read back
# before anything is timed
set spef_file $view_dir/swale_doa_$corner_name.spef
write_spef $spef_file.raw
set source [open $spef_file.raw]
set target [open $spef_file w]
puts $target [gets $source]
puts $target "// estimate: nets end at the pins of the fakeram7_128x64 abstract, and timing with this file takes that SRAM from its typical-only model"
fcopy $source $target
close $source
close $target
file delete $spef_file.raw
read_spef $spef_file

# the Liberty view is written without the port driver model, which would
# otherwise count its delay into every arc
set view_sdc $build/view_$corner_name.sdc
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

set liberty_file $view_dir/swale_doa_$corner_name.lib
write_timing_model -library_name swale_doa_$corner_name $liberty_file
set stream [open $liberty_file]
set text [read $stream]
close $stream
set note "estimate: fakeram7_128x64 has a typical-only model, taken here at $::env(FLOW_CORNER)"
if {![regsub {comment\s*: "";} $text "comment : \"$note\";" text]} {
  error "views: no comment attribute in $liberty_file"
}
set stream [open $liberty_file w]
puts -nonewline $stream $text
close $stream

puts [format "views: %s worst setup slack %.1f ps, worst hold slack %.1f ps (extracted, no port drivers)" \
  $::env(FLOW_CORNER) [sta::worst_slack -max] [sta::worst_slack -min]]

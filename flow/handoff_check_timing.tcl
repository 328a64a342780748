# the handed-over netlist, SPEF and constraints alone, without the arrival helper
set corners {SS}
source [file dirname [info script]]/setup.tcl
set handoff_dir $::env(FLOW_HANDOFF)
set mode $::env(FLOW_MODE)
set failures 0

foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_128x64.lef} {
  read_lef $platform/lef/$lef
}
read_verilog $handoff_dir/swale_doa.v
link_design swale_doa

# any warning while the SPEF and the constraints are read is a failure
tee -variable spef_log [list read_spef $handoff_dir/swale_doa_ss.spef]
tee -variable sdc_log [list read_sdc $handoff_dir/swale_doa_$mode.sdc]
foreach {file log} [list swale_doa_ss.spef $spef_log swale_doa_$mode.sdc $sdc_log] {
  foreach line [split $log "\n"] {
    if {[regexp {^\[(WARNING|ERROR)} $line]} {
      puts "handoff check: FAIL $file: $line"
      incr failures
    }
  }
}
if {[info commands at_mean_arrival] ne ""} {
  error "handoff check: the arrival helper is loaded"
}

set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# would leave every gated register of the shift mode without a clock. SE is
# set low at the gates for this check only, so that the clocks reach them,
# and the timer's note of the conflict with scan_en is suppressed.
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "direction == input && name == SE"]
if {[llength $gate_enables]} {
  suppress_message STA 1521
  set_case_analysis 0 $gate_enables
}
puts "handoff check: $mode, [llength $gate_enables] clock gate test enables held low"
tee -quiet -variable setup_log { check_setup -verbose }
foreach line [split [string trim $setup_log] "\n"] {
  if {$line ne ""} {
    puts "handoff check: FAIL check_setup: $line"
    incr failures
  }
}
puts [format "handoff check: %s at SS, worst setup slack %.1f ps, worst hold slack %.1f ps" \
  $mode [sta::worst_slack -max] [sta::worst_slack -min]]

if {$failures > 0} {
  puts "handoff check: $mode FAIL ($failures)"
  exit 1
}
puts "handoff check: $mode PASS"

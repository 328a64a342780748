source [file dirname [info script]]/setup.tcl
set final_dir $::env(FLOW_FINAL)
file mkdir $final_dir
read_db $build/eco_fix/eco.odb

# every supply pin on its net, every cell placed, every net routed
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "final: $unrouted signal nets have no wires"
}

# database, DEF and netlists. the database and DEF are written before any
# extraction, which drops the router's patches.
write_db $final_dir/final.odb
write_def $final_dir/final.def
write_verilog $final_dir/final.v
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $final_dir/final_logic.v
write_abstract_lef -bloat_occupied_layers $final_dir/swale_doa.lef

source [file dirname [info script]]/setup.tcl
read_db $build/grt.odb

# fill every row before detailed routing, in each row's own Vt. decaps go
# first and fillers close the gaps that remain.
set fillers {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# the global route is kept in the database and guides the detailed router.
# signals stay on M2 to M7, under the supply mesh on M8 and M9.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build/route_drc.rpt -output_maze $build/route_maze.log \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/route_antennas.rpt
write_db $build/route.odb

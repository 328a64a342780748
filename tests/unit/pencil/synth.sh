#!/usr/bin/env bash
# rough size and timing of the pencil unit: Yosys with the ASAP7 SS LVT cells, then OpenROAD global
# placement, buffering and sizing, and the worst paths at SS with ideal clocks
# the netlist straight from abc has nets with a fanout of several hundred, so it is placed before timing
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
out=${BUILD:-$root/build/pencil}/synth
mkdir -p "$out"
cd "$out"

for name in AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120; do
  [ -f $name.lib ] || gunzip -c "$platform/lib/NLDM/asap7sc7p5t_$name.lib.gz" > $name.lib
done
cp "$platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" SEQ_LVT_SS.lib
liberty="-liberty SIMPLE_LVT_SS_nldm_211120.lib -liberty AO_LVT_SS_nldm_211120.lib -liberty OA_LVT_SS_nldm_211120.lib -liberty INVBUF_LVT_SS_nldm_220122.lib -liberty SEQ_LVT_SS.lib"

cat > synth.ys <<EOF
plugin -i slang
read_liberty -lib SEQ_LVT_SS.lib
read_slang $root/rtl/swale_pkg.sv $root/rtl/clock_gate.sv $root/rtl/clear_register.sv $root/rtl/pencil_dot.sv $root/rtl/pencil_octant.sv $root/rtl/pencil_unit.sv --top pencil_unit
hierarchy -top pencil_unit
chformal -remove
synth -top pencil_unit -flatten
opt -purge
dfflibmap -liberty SEQ_LVT_SS.lib
abc -D 1176 $liberty
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
setundef -zero
splitnets
opt_clean -purge
tee -o stat.txt stat $liberty
write_verilog -noattr pencil_unit.v
EOF
yosys -q -l synth.log synth.ys > /dev/null

cat > place.tcl <<EOF
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lib [glob *.lib] { read_liberty \$lib }
read_verilog pencil_unit.v
link_design pencil_unit
create_clock -name clk_core -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set inputs [lsearch -inline -all -not -exact [all_inputs] [get_ports clk]]
set_input_delay 300 -clock clk_core \$inputs
set_output_delay 300 -clock clk_core [all_outputs]
set_load 4 [all_outputs]
initialize_floorplan -utilization 50 -aspect_ratio 1 -core_space 2 -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -skip_io -density 0.6
source $platform/setRC.tcl
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap -max_passes 2
report_checks -path_delay max -group_path_count 1 -format full -digits 1 -fields {fanout cap slew}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_wns
report_tns
report_design_area
EOF
openroad -threads 4 -no_init -exit place.tcl > place.log 2>&1
grep -m1 "cells$" synth.log
grep "^wns\|^tns\|Design area" place.log

#!/bin/sh
set -eu

final_dir=$1
platform=$2

# the technology file's LEF paths count from the DEF's folder, so it is
# generated beside the DEF
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$final_dir/klayout.lyt" \
  --lef-files "$platform/lef/asap7_tech_1x_201209.lef" \
    "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
    "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
    "$platform/lef/fakeram7_128x64.lef" \
  --reference-dir "$final_dir"

# the SRAM has no layout in the kit and stays an empty cell
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
  -rd design_name=swale_doa \
  -rd in_def="$final_dir/final.def" \
  -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
  -rd seal_file= \
  -rd out_file="$final_dir/final.gds" \
  -rd tech_file="$final_dir/klayout.lyt" \
  -rd layer_map= \
  -r "$FLOW_HOME/util/def2stream.py"
test -s "$final_dir/final.gds"

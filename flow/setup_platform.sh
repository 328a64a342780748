#!/bin/bash
# run-time copy of the kit's platform without the withdrawn fakeram_256x64
# views, so that any instance of that macro fails synthesis
set -euo pipefail

source_dir="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"
target_dir="${1:-build/flow/platform/asap7}"

rm -rf "$target_dir"
mkdir -p "$(dirname "$target_dir")"
cp -a "$source_dir" "$target_dir"

# withdrawn macro
rm -f "$target_dir"/lef/fakeram_256x64.lef \
      "$target_dir"/lib/NLDM/fakeram_256x64.lib \
      "$target_dir"/gds/fakeram_256x64.gds \
      "$target_dir"/verilog/fakeram_256x64.v
if find "$target_dir" -name 'fakeram_256x64*' | grep -q .; then
  echo "setup_platform: fakeram_256x64 views left in $target_dir" >&2
  exit 1
fi

# the kit's LEF gives V1 a spacing of 18 nm only, so the router can drop a
# via onto an M1 finger of the big clock gate's CLK pin corner to corner with
# the cell's own V1 (23 nm in the design rules). the gate is reached on its
# M2 strap instead.
for lef in "$target_dir"/lef/asap7sc7p5t_28_L_1x_220121a.lef "$target_dir"/lef/asap7sc7p5t_28_SL_1x_220121a.lef; do
  python3 "$(dirname "$0")/icg_clock_pin.py" "$lef"
done

echo "setup_platform: $target_dir"

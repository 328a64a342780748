#!/bin/sh
# pencil unit bench on the RTL and on its Yosys read, from the repository root
set -e
BUILD=${BUILD:-build/pencil}/bench
mkdir -p "$BUILD"
python3 tests/unit/pencil/generate.py "$BUILD/vectors.hex" "$@"

# the sign-off simulation and the netlist both start from this read, so it must give the same reports
cat > "$BUILD/read.ys" <<EOF
plugin -i slang
read_verilog -sv -lib sim/ICGx1_ASAP7_75t_L.sv
read_slang --top pencil_unit --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing --ignore-assertions --unroll-limit 100000 rtl/swale_pkg.sv rtl/clock_gate.sv rtl/clear_register.sv rtl/pencil_dot.sv rtl/pencil_octant.sv rtl/pencil_unit.sv
hierarchy -top pencil_unit
proc
flatten
opt_clean
techmap -map +/techmap.v t:\$bwmux
opt_clean
write_verilog -noattr $BUILD/pencil_yosys.v
EOF
yosys -q -l "$BUILD/yosys.log" "$BUILD/read.ys" > /dev/null

bench() {
  name=$1
  shift
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module pencil_tb -Mdir "$BUILD/$name" \
    rtl/swale_pkg.sv rtl/clock_gate.sv sim/ICGx1_ASAP7_75t_L.sv \
    rtl/param_div_stage.sv rtl/param_root_stage.sv rtl/param_rsqrt_table.sv rtl/param_unit.sv \
    "$@" tests/unit/pencil/pencil_tb.sv > "$BUILD/$name.log" 2>&1 || { cat "$BUILD/$name.log"; return 1; }
  "$BUILD/$name/Vpencil_tb" +vectors="$BUILD/vectors.hex" > "$BUILD/$name.run"
  grep -v '^CASE\|^- ' "$BUILD/$name.run" | sed "s/^/$name: /"
  grep -q '^PASS$' "$BUILD/$name.run"
}

status=0
bench rtl rtl/clear_register.sv rtl/pencil_dot.sv rtl/pencil_octant.sv rtl/pencil_unit.sv || status=1
bench yosys "$BUILD/pencil_yosys.v" || status=1
if [ $status -eq 0 ]; then
  echo PASS
else
  echo FAIL
fi
exit $status

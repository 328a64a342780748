#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD:-$root/build/scan}
platform=${FLOW_PLATFORM_DIR:-$root/build/flow/platform/asap7}
start=$(date +%s)

fail() {
  echo "scan: $1"
  echo "SCAN FAIL"
  exit 1
}

break_mode=""
if [ "${1:-}" = "--break" ]; then
  break_mode=${2:?--break needs swap-si or tie-se}
  shift 2
fi
netlist=${1:-$root/build/final/final.v}
[ -f "$netlist" ] || fail "netlist $netlist does not exist"
mkdir -p "$build"

# cell models from the kit's Liberty, slow corner, LVT and SLVT
library_dir=$platform/lib/NLDM
[ -d "$library_dir" ] || fail "platform library folder $library_dir does not exist"
liberty=""
for vt in LVT SLVT; do
  for file in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
              SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
    [ -f "$library_dir/asap7sc7p5t_$file" ] || fail "Liberty file $library_dir/asap7sc7p5t_$file does not exist"
    liberty="$liberty read_liberty -ignore_miss_func $library_dir/asap7sc7p5t_$file;"
  done
done
# the scan flop's Liberty function keeps the consensus term !D & !SI, which
# holds every D cone live at scan_en = 1. abc rewrites the scan flops to a
# plain mux, so that Verilator drops the functional logic. the clock gate has
# no Liberty function and comes from the project's own model.
yosys -q -l "$build/cells.log" -p "$liberty opt_clean -purge; abc -g AND,OR,XOR,MUX SDFH*; opt_clean -purge;
  write_verilog -noattr $build/cells.v" > /dev/null 2>&1 ||
  fail "yosys could not build the cell models (see $build/cells.log)"
models="$build/cells.v $root/sim/ICGx1_ASAP7_75t_L.sv $root/sim/ICGx4_ASAP7_75t_L.sv $root/sim/ICGx8DC_ASAP7_75t_L.sv $root/rtl/macros/fakeram7_128x64.sv"

# broken copy for the negative check
if [ -n "$break_mode" ]; then
  broken="$build/broken_$break_mode.v"
  python3 "$here/chains.py" break "$netlist" "$broken" --mode "$break_mode" --models $models ||
    fail "could not make the broken copy"
  netlist=$broken
  build="$build/broken_$break_mode"
  mkdir -p "$build"
fi
echo "scan: netlist $netlist"

# chain trace
python3 "$here/chains.py" trace "$netlist" --models $models \
  --stubs "$build/stubs.v" --plusargs "$build/chains.args" ||
  fail "the chains do not trace"

# simulation. the shift takes well under a second, so the build is tuned for
# compile time (no DFG pass, C++ at -O0).
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -fno-dfg \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
  --timescale 1ps/1ps --x-initial unique --top-module scan_tb -Mdir "$build/obj" -o scan_tb \
  $models "$build/stubs.v" "$netlist" "$here/scan_tb.sv" > "$build/build.log" 2>&1 || {
    tail -20 "$build/build.log"
    fail "verilator build failed (see $build/build.log)"
  }
built=$(date +%s)
echo "scan: models, trace and build $((built - start)) s"

"$build/obj/scan_tb" +verilator+rand+reset+2 +verilator+seed+1 $(cat "$build/chains.args") > "$build/sim.log" 2>&1
finished=$(date +%s)
grep -v '^- ' "$build/sim.log" | grep -v '^SCAN '
echo "scan: simulation $((finished - built)) s, total $((finished - start)) s"
if [ "$(grep '^SCAN ' "$build/sim.log" | tail -1)" = "SCAN PASS" ]; then
  echo "SCAN PASS"
  exit 0
fi
echo "SCAN FAIL"
exit 1

#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD:-$root/build/gate}
threads=${THREADS:-2}
kit=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell

fail() {
  echo "gate: $1"
  echo "GATE FAIL"
  exit 1
}

netlist=${1:-}
[ -n "$netlist" ] || fail "usage: $0 NETLIST [PLUSARGS]"
shift
plusargs=${*:-+test=workload +seed=1}
name=$(echo "$plusargs" | sed -n 's/.*+test=\([a-z_]*\).*/\1/p')
log=$build/${name:-run}.log
rm -f "$log"
[ -f "$netlist" ] || fail "netlist $netlist does not exist"
[ -d "$kit" ] || fail "no kit cell models in $kit"
for tool in verilator iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "missing tool: $tool"
done
given=$netlist
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
mkdir -p "$build"
build=$(cd "$build" && pwd)
cd "$root"
start=$(date +%s)

# cell models
# The kit ships behavioural models for RVT only. Cell function does not depend on the threshold
# voltage, so each LVT and SLVT cell of the netlist gets the RVT body under its own name.
clock_gates="sim/ICGx1_ASAP7_75t_L.sv sim/ICGx4_ASAP7_75t_L.sv sim/ICGx8DC_ASAP7_75t_L.sv"
python3 "$here/cells.py" "$netlist" "$build/cells.v" --kit "$kit" --compare "$build/flops.sv" \
  --skip ICGx1_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx8DC_ASAP7_75t_L || fail "no cell models"

# the flop models against the kit's state tables, in Icarus, which runs the tables as written
iverilog -g2012 -s flop_compare -o "$build/flops.vvp" "$build/cells.v" "$build/flops.sv" > "$build/flops.log" 2>&1 &&
  vvp -n "$build/flops.vvp" >> "$build/flops.log" 2>&1
grep '^flops:' "$build/flops.log" | sed 's/^/gate: /'
grep -qx 'FLOPS SAME' "$build/flops.log" || fail "the flop models differ from the kit's (see $build/flops.log)"

# build
# scan_en and scan_in are tied low by the testbench, and test_mode stays low unless +test_mode
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  --timescale 1ns/1ps --x-initial unique --x-assign unique --output-split 20000 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
  --top-module swale_doa_tb -Mdir "$build/obj" -o swale_doa_tb \
  "$netlist" "$build/cells.v" $clock_gates rtl/macros/fakeram7_128x64.sv tb/swale_doa_tb.sv \
  > "$build/build.log" 2>&1 || {
    tail -20 "$build/build.log"
    fail "verilator build failed (see $build/build.log)"
  }
built=$(date +%s)
echo "gate: netlist $netlist"
echo "gate: models and build $((built - start)) s"

# run
{
  echo "NETLIST $given sha256 $(sha256sum "$netlist" | cut -d ' ' -f 1)"
  "$build/obj/swale_doa_tb" $plusargs +period_ns=1.176 +verilator+rand+reset+2 +verilator+seed+1
} > "$log" 2>&1
finished=$(date +%s)
echo "gate: $plusargs, simulation $((finished - built)) s, total $((finished - start)) s, log $log"
grep -E '^(run |BENCH )' "$log"
if [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ]; then
  echo "GATE PASS"
  exit 0
fi
echo "GATE FAIL"
exit 1

#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD:-$root/build/xstate}
rtl_dir=$root/rtl
netlist=""

while [ $# -gt 0 ]; do
  case "$1" in
    --rtl)
      rtl_dir=$(cd "${2:-}" 2> /dev/null && pwd) || rtl_dir=${2:-missing}
      shift 2
      ;;
    -*)
      echo "usage: $0 [--rtl DIR] [NETLIST]"
      echo "XSTATE FAIL"
      exit 1
      ;;
    *)
      netlist=$1
      shift
      ;;
  esac
done

status=0
mkdir -p "$build"

fail() {
  echo "$1"
  status=1
}

finish() {
  if [ "$status" = 0 ]; then
    echo "XSTATE PASS"
  else
    echo "XSTATE FAIL"
  fi
  exit $status
}

# tools and inputs
tools="iverilog vvp"
[ -n "$netlist" ] && tools="$tools yosys"
for tool in $tools; do
  command -v "$tool" > /dev/null || fail "missing tool: $tool"
done

cases=$root/tests/cases
inputs="$root/doc/interface.rst $root/sim/ICGx1_ASAP7_75t_L.sv $rtl_dir/macros/fakeram7_128x64.sv
        $cases/beats.hex $cases/packets.hex $cases/reports.hex $cases/segments.hex"
if [ -n "$netlist" ]; then
  inputs="$inputs $netlist"
else
  inputs="$inputs $rtl_dir/files.f"
fi
for file in $inputs; do
  [ -f "$file" ] || fail "missing file: $file"
done
[ "$status" = 0 ] || finish

reset_cycles=$(tr '\n' ' ' < "$root/doc/interface.rst" \
  | grep -o 'held low *for at least [0-9]* clk_fe cycles' | grep -o '[0-9][0-9]*' | head -1)
if [ -z "$reset_cycles" ]; then
  fail "no minimum reset length found in doc/interface.rst"
  finish
fi

# detections of the core_traffic segment, an order 3 and then an order 4, so every rotation register
# is written and read
segment=core_traffic
fields=$(grep -E "^[0-9a-fA-F]{28} // $segment\$" "$cases/segments.hex" | head -1 | cut -c 1-28)
if [ -z "$fields" ]; then
  fail "no $segment segment in $cases/segments.hex"
  finish
fi
field() {
  printf '%d' "0x$(echo "$fields" | cut -c "$1")"
}
segment_detections=$(field 1-4)
segment_reports=$(field 5-8)
segment_first_report=$(field 9-12)
segment_packets=$(field 17-20)
segment_first_packet=$(field 21-24)
if [ "${segment_detections:-0}" -lt 1 ] || [ "${segment_reports:-0}" -lt 1 ] || [ "${segment_packets:-0}" -lt 1 ]; then
  fail "the $segment segment has no detections"
  finish
fi

# design sources
if [ -n "$netlist" ]; then
  mode=netlist
  out=$build/netlist
  mkdir -p "$out"

  # Cell models are written from the kit's Liberty at every run and stay in the build folder.
  # The clock gates have no Liberty function, so the project's own model stands in for them.
  lib=${LIB_DIR:-$root/build/flow/platform/asap7/lib/NLDM}
  libs=$(ls "$lib"/*_LVT_SS* "$lib"/*_RVT_SS* "$lib"/*_SLVT_SS* 2> /dev/null | tr '\n' ' ')
  if [ -z "$libs" ]; then
    fail "no SS Liberty files in $lib"
    finish
  fi
  yosys -q -l "$out/cells.log" \
    -p "read_liberty -ignore_miss_func $libs; write_verilog -noattr $out/cells.v" > /dev/null 2>&1 || {
      fail "yosys could not write the cell models (see $out/cells.log)"
      finish
    }
  sources="$netlist $out/cells.v $rtl_dir/macros/fakeram7_128x64.sv $root/sim/ICGx1_ASAP7_75t_L.sv"
else
  mode=rtl
  out=$build/rtl
  mkdir -p "$out"
  base=$(dirname "$rtl_dir")
  sources=""
  while read -r entry; do
    case "$entry" in
      ""|"#"*|"//"*) ;;
      *) sources="$sources $base/$entry" ;;
    esac
  done < "$rtl_dir/files.f"
  sources="$sources $rtl_dir/macros/fakeram7_128x64.sv $root/sim/ICGx1_ASAP7_75t_L.sv"
fi

echo "design: $mode (${netlist:-$rtl_dir/files.f})"
echo "minimum reset length: $reset_cycles clk_fe cycles"

start=$(date +%s)
iverilog -g2012 -s xstate_tb -o "$out/xstate.vvp" $sources "$here/xstate_tb.sv" \
  > "$out/compile.log" 2>&1 || {
    grep -v 'sorry: constant selects' "$out/compile.log" | tail -20
    fail "compile failed (see $out/compile.log)"
    finish
  }
echo "compiled in $(( $(date +%s) - start )) s"

# runs
run() {
  local name=$1
  shift
  local log=$out/$name.log
  local begin
  local window
  local late
  local early
  begin=$(date +%s)
  vvp -n "$out/xstate.vvp" +reset_cycles="$reset_cycles" "$@" > "$log" 2>&1
  echo "run $name: $(( $(date +%s) - begin )) s"
  grep -E '^XSTATE ERROR' "$log" | head -5 | sed 's/^/  /'
  grep -E '^(checked|unknown|ready or valid|beats sent)' "$log" | sed 's/^/  /'

  # RTL assertions that fire at or before the second edge of each clock read the internal
  # reset while it is still unknown, so only later ones count
  window=$(sed -n 's/^checked .* from \([0-9]*\) ps and .* from \([0-9]*\) ps$/\1 \2/p' "$log" \
    | awk '{ print ($1 > $2) ? $1 : $2 }')
  late=$(awk -v start="${window:-0}" '
    /^ERROR:/ { message = $0; next }
    /^ *Time:/ && message != "" { if ($2 > start) { print message } message = "" }
  ' "$log")
  if [ "$mode" = rtl ]; then
    early=$(awk -v start="${window:-0}" '/^ *Time:/ && $2 <= start { count++ } END { print count + 0 }' "$log")
    echo "  RTL assertion messages before the checks start (not counted): $early"
  fi
  if [ -n "$late" ]; then
    echo "  RTL assertions after the reset:"
    echo "$late" | sort | uniq -c | head -10 | sed 's/^/  /'
    status=1
  fi
  grep -q '^XSTATE RESULT PASS$' "$log" || status=1
}

run idle_ready_low +out_ready=0 +idle=1000

if [ "$mode" = rtl ]; then
  run traffic +out_ready=1 +idle=500 +send=2 +expected_reports=1 \
    +beats="$cases/beats.hex" +packets="$cases/packets.hex" +reports="$cases/reports.hex"
else
  run idle_ready_high +out_ready=1 +idle=1000
fi

# The netlist runs at about 80 clk_core cycles a second, so this run takes about ten minutes there.
run detections +out_ready=1 +idle=200 +send="$segment_packets" +first_packet="$segment_first_packet" \
  +first_report="$segment_first_report" +expected_reports="$segment_reports" +detections="$segment_detections" \
  +beats="$cases/beats.hex" +packets="$cases/packets.hex" +reports="$cases/reports.hex"

echo "total $(( $(date +%s) - start )) s"
finish

#!/bin/bash
# unit benches of the ingress, FIFO, loader and egress; prints PASS or FAIL
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/front/unit}
seeds=${SEEDS:-"1 2 3"}
# CORRUPT=1 flips one expected value in every bench, which must then fail
corrupt=${CORRUPT:-0}
jobs=${JOBS:-2}
mkdir -p "$build"

rtl="$root/rtl/swale_pkg.sv $root/rtl/clock_gate.sv $root/sim/ICGx1_ASAP7_75t_L.sv
     $root/rtl/reset_sync.sv $root/rtl/async_fifo.sv $root/rtl/ingress.sv
     $root/rtl/loader_transform.sv $root/rtl/loader.sv $root/rtl/egress.sv"

status=0
passed=0
failed=0

record() {
  if grep -q '^PASS$' "$2"; then
    passed=$((passed + 1))
    echo "PASS $1"
  else
    failed=$((failed + 1))
    status=1
    echo "FAIL $1"
    grep -E 'ERROR|FAIL|Assertion|%Error' "$2" | head -5
  fi
}

# model check against the floating-point transform
python3 "$here/check_model.py" > "$build/check_model.log" 2>&1
record check_model "$build/check_model.log"

# front_tb_random is front_tb with one-bit synchronizers that take a change an edge late at random
for bench in front_tb front_tb_random egress_tb; do
  top=${bench%_random}
  sync=$root/rtl/sync_bits.sv
  [ "$bench" = front_tb_random ] && sync=$here/sync_bits_random.sv
  verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ps/1ps --x-initial unique --x-assign unique \
    --top-module "$top" -Mdir "$build/$bench.obj" -o "$bench" \
    $rtl "$sync" "$here/$top.sv" > "$build/$bench.build.log" 2>&1 || {
      echo "FAIL $bench (build)"
      tail -20 "$build/$bench.build.log"
      status=1
      failed=$((failed + 1))
      continue
    }
  for seed in $seeds; do
    run="$build/$bench.$seed"
    mkdir -p "$run"
    if [ "$top" = front_tb ]; then
      flag=""
      [ "$corrupt" = 1 ] && flag="--corrupt"
      python3 "$here/vectors.py" "$run" --seed "$seed" $flag > /dev/null || status=1
    fi
    plus=""
    [ "$corrupt" = 1 ] && plus="+corrupt"
    [ "$bench" = front_tb_random ] && plus="$plus +random_sync"
    (cd "$run" && "$build/$bench.obj/$bench" +verilator+rand+reset+2 +verilator+seed+"$seed" +cases=16 $plus > "$run/sim.log" 2>&1)
    record "$bench seed $seed" "$run/sim.log"
  done
done

echo "$passed passed, $failed failed"
exit $status

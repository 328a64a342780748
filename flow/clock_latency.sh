#!/bin/sh
# usage: flow/clock_latency.sh [DATABASE], from the project root
export FLOW_BUILD="${FLOW_BUILD:-build/flow}"
export FLOW_PLATFORM_DIR="${FLOW_PLATFORM_DIR:-$(pwd)/build/flow/platform/asap7}"
export FLOW_SDC="${FLOW_SDC:-constraints/func.sdc}"
export CLOCK_LATENCY_DB="${1:-${CLOCK_LATENCY_DB:-$FLOW_BUILD/cts.odb}}"

log=$(mktemp)
trap 'rm -f "$log"' EXIT

failed=""
for corner in SS FF TT; do
  CLOCK_LATENCY_CORNER=$corner openroad -threads 4 -exit -no_init flow/clock_latency.tcl >"$log" 2>&1
  grep -v -e '_ASAP7_75t_R$' -e 'ORD-2056' "$log"

  # a run counts only when its own last line says it passed
  status=$(tail -n 1 "$log")
  if [ "$status" != "clock_latency: PASS" ]; then
    reason=$(echo "$status" | sed -n 's/^clock_latency: FAIL (\(.*\))$/\1/p')
    failed="$failed, $corner (${reason:-did not finish})"
  fi
done

if [ -n "$failed" ]; then
  echo "clock_latency: FAIL (${failed#, })"
  exit 1
fi
echo "clock_latency: PASS"

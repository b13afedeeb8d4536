#!/bin/bash
# The clock check must fail when its clock-pin slew limit is set below any real clock edge.
# CLOCKS_DB names the database (default: the flow's clock-tree database).
set -uo pipefail
cd "$(dirname "$0")/../.."

export FLOW_DIR=$PWD/flow
export PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
export MIN_ROUTING_LAYER=${MIN_ROUTING_LAYER:-M2} MAX_ROUTING_LAYER=${MAX_ROUTING_LAYER:-M7}
export CLOCKS_DB=${CLOCKS_DB:-$PWD/build/flow/results/4_cts.odb}
out=${CLOCKS_TEST_DIR:-$PWD/build/clocks_self_test}
export RESULTS=$out REPORTS=$out
mkdir -p "$out"
rm -f "$out/clocks.txt"

if [ ! -f "$CLOCKS_DB" ]; then
  echo "no database at $CLOCKS_DB"
  echo "CLOCKS SELF-TEST FAIL"
  exit 1
fi

# The other limits are opened wide, so the slew limit is the one that stops the check.
CLOCKS_MAX_SLEW_PS=1 CLOCKS_MAX_LATENCY_PS=100000 CLOCKS_PORT_SKEW_PS=100000 \
  openroad -exit -no_init -threads 4 flow/scripts/check_clocks.tcl > "$out/self_test.log" 2>&1
status=$?
grep "^CLOCKS" "$out/self_test.log"
slew=$(awk '$1 == "core_clk_flop_clock_slew_max_ps" {print $2}' "$out/clocks.txt" 2>/dev/null)

if [ $status -ne 0 ] && [ -n "$slew" ] && awk -v s="$slew" 'BEGIN {exit !(s > 1)}' \
   && grep -q "^CLOCKS FAIL core_clk clock pin slew .* limit 1 ps" "$out/self_test.log"; then
  echo "CLOCKS SELF-TEST PASS (core_clk clock pin slew $slew ps against 1 ps, exit $status)"
  exit 0
fi
echo "CLOCKS SELF-TEST FAIL (exit $status, see $out/self_test.log)"
exit 1

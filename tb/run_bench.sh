#!/bin/bash
# Builds the bench with Verilator and runs it; with no arguments, every sign-off run.
# RTL_FILES overrides the design file list, BENCH_ARGS adds plusargs to every run.
set -euo pipefail
cd "$(dirname "$0")/.."

obj=${BENCH_OBJ:-build/tb/obj}
rtl=${RTL_FILES:-$(ls rtl/*.sv)}
models="rtl/model/fakeram7_64x256.sv tb/cells/ICGx1_ASAP7_75t_L.v"
mkdir -p "$obj"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module dojran_qrd_tb -Mdir "$obj" -o sim \
  $models $rtl tb/qrd_bench.sv tb/dojran_qrd_tb.sv > "$obj/build.log" 2>&1 \
  || { tail -30 "$obj/build.log"; exit 1; }

runs=(
  "+test=workload"
  "+test=ready +seed=3"
  "+test=reset_core +seed=5"
  "+test=reset_apb +seed=2"
  "+test=steady"
  "+test=directed"
  "+test=subint +seed=7"
  "+test=protocol"
  "+verilator+rand+reset+2 +verilator+seed+9 +test=discard"
  "+test=apb +seed=4"
  "+test=bus +seed=11"
  "+test=lone"
)
if [ $# -gt 0 ]; then runs=("$@"); fi

status=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$obj/$name.log"
  start=$(date +%s.%N)
  "$obj/sim" $run ${BENCH_ARGS:-} +period_ns=0.889 > "$log" 2>&1 || true
  end=$(date +%s.%N)
  verdict=$(grep -v -e "^- " -e "^FIGURE " "$log" | tail -1)
  if [ "$verdict" != "BENCH PASS" ] || grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
    status=1
    verdict=$(grep -m1 -e "BENCH FAIL" -e "%Error" -e "Assertion" "$log" || tail -1 "$log")
  fi
  printf "%-28s %6.2f s  %s\n" "$name" "$(echo "$end - $start" | bc)" "$verdict"
  grep "^FIGURE" "$log" | sed 's/^/    /' || true
done
exit $status

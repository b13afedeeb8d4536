#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${STALL_GATE_OUT:-build/stall_gate}
rtl=${RTL_FILES:-$(ls rtl/*.sv)}
models="rtl/model/fakeram7_64x256.sv tb/cells/ICGx1_ASAP7_75t_L.v"
runs=("+test=bus +seed=11")

case "${1:-}" in
  "")          self_test=0 ;;
  --self-test) self_test=1 ;;
  *)           echo "usage: $0 [--self-test]"; exit 2 ;;
esac

# BUILD AND RUN
build() {
  local obj=$1
  shift
  mkdir -p "$obj"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module stall_gate_tb -Mdir "$obj" -o sim \
    $models "$@" tb/qrd_bench.sv tests/stall_gate/stall_gate_tb.sv > "$obj/build.log" 2>&1 \
    || { grep -m5 "%Error" "$obj/build.log" || tail -20 "$obj/build.log"; return 1; }
}

run_all() {
  local obj=$1
  local status=0
  local run name log verdict start end
  for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    log="$obj/$name.log"
    start=$(date +%s.%N)
    "$obj/sim" $run +period_ns=0.889 > "$log" 2>&1 || true
    end=$(date +%s.%N)
    verdict=$(grep -v -e "^- " -e "^FIGURE " "$log" | tail -1)
    if [ "$verdict" != "BENCH PASS" ] || grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
      status=1
      verdict=$(grep -m1 -e "BENCH FAIL" -e "%Error" -e "Assertion" "$log" || echo "$verdict")
    fi
    printf "%-20s %6.2f s  %s\n" "$name" "$(awk -v a="$start" -v b="$end" 'BEGIN { print b - a }')" "$verdict"
  done
  return $status
}

# DESIGN
echo "design:"
if ! build "$out/design" $rtl; then
  echo "STALL GATE FAIL (build)"
  exit 1
fi
if ! run_all "$out/design"; then
  echo "STALL GATE FAIL"
  exit 1
fi
if [ "$self_test" = 0 ]; then
  echo "STALL GATE PASS"
  exit 0
fi

# SELF-TEST
# Each patch leaves data, order and counters at the ports as on the design, so the monitor must be
# what fails, with the given message, in every run.
patch_fails() {
  local name=$1 file=$2 from=$3 to=$4 message=$5
  local copy=$out/$name
  local changed=0 missed=0 run run_name
  rm -rf "$copy"
  mkdir -p "$copy/rtl"
  cp $rtl "$copy/rtl/"
  sed -i "s/$from/$to/" "$copy/rtl/$file"
  for source in $rtl; do
    changed=$((changed + $(diff "$source" "$copy/rtl/$(basename "$source")" | grep -c "^>")))
  done
  if [ "$changed" != 1 ]; then
    echo "the $name patch changed $changed lines, 1 expected"
    return 1
  fi
  echo "$name:"
  build "$copy/obj" $(for source in $rtl; do echo "$copy/rtl/$(basename "$source")"; done) || return 1
  run_all "$copy/obj"
  for run in "${runs[@]}"; do
    run_name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    grep -q "^BENCH FAIL .*$message" "$copy/obj/$run_name.log" || missed=1
  done
  if [ "$missed" = 1 ]; then
    echo "the monitor did not report the $name patch in every run"
    return 1
  fi
}

# The sequencer's own stall copy reads the output buffer as never full
patch_fails slot_copy qrd_sequencer.sv \
  "slot_copy <= flag_slot_free;" "slot_copy <= 1'b1;" \
  "clocked while the engine was idle" || { echo "STALL GATE SELF-TEST FAIL"; exit 1; }

# The coefficient unit's stage gates no longer open for the reset
patch_fails stage_gate qrd_givens_coef.sv \
  "valid\[k == 0 ? 0 : k - 1\]) | !rst_n)" "valid[k == 0 ? 0 : k - 1]))" \
  "did not clock during core reset" || { echo "STALL GATE SELF-TEST FAIL"; exit 1; }

echo "STALL GATE SELF-TEST PASS"

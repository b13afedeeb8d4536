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

threads=${THREADS:-4}
((threads >= 1)) || threads=1

# BUILD AND RUN
build() {
  local obj=$1 build_jobs=$2
  shift 2
  mkdir -p "$obj"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$build_jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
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

# PATCHED COPIES
# Each patch leaves data, order and counters at the ports as on the design, so the monitor must be
# what fails, with the given message, in every run.
declare -A messages
patch_copy() {
  local name=$1 file=$2 from=$3 to=$4
  local copy=$out/$name
  local changed=0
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
  messages[$name]=$5
}

copies=(design)
if [ "$self_test" = 1 ]; then
  # The sequencer's own stall copy reads the output buffer as never full
  patch_copy slot_copy qrd_sequencer.sv "slot_copy <= flag_slot_free;" "slot_copy <= 1'b1;" \
    "clocked while the engine was idle" || { echo "STALL GATE SELF-TEST FAIL"; exit 1; }
  # The coefficient unit's stage gates no longer open for the reset
  patch_copy stage_gate qrd_givens_coef.sv "valid\[k == 0 ? 0 : k - 1\]) | !rst_n)" "valid[k == 0 ? 0 : k - 1]))" \
    "did not clock during core reset" || { echo "STALL GATE SELF-TEST FAIL"; exit 1; }
  copies+=(slot_copy stage_gate)
fi

# BUILDS SIDE BY SIDE
# The copies share no files, so they build and run at once and split THREADS between their compilers.
slots=$((threads < ${#copies[@]} ? threads : ${#copies[@]}))
mkdir -p "$out"
for index in "${!copies[@]}"; do
  while (($(jobs -rp | wc -l) >= slots)); do
    wait -n
  done
  build_jobs=$((threads / slots + (index % slots < threads % slots)))
  name=${copies[index]}
  if [ "$name" = design ]; then
    obj=$out/design
    sources=$rtl
  else
    obj=$out/$name/obj
    sources=$(for source in $rtl; do echo "$out/$name/rtl/$(basename "$source")"; done)
  fi
  {
    if build "$obj" "$build_jobs" $sources; then
      run_all "$obj"
      echo "status $?"
    else
      echo "status build"
    fi
  } > "$out/$name.out" 2>&1 &
done
wait

# VERDICTS
# Each copy's output is shown in order; its last line gives the build's or the runs' status.
report() {
  echo "$1:"
  grep -v "^status " "$out/$1.out"
  copy_status=$(sed -n 's/^status //p' "$out/$1.out" | tail -1)
}

report design
case "$copy_status" in
  0)     ;;
  build) echo "STALL GATE FAIL (build)"; exit 1 ;;
  *)     echo "STALL GATE FAIL"; exit 1 ;;
esac
if [ "$self_test" = 0 ]; then
  echo "STALL GATE PASS"
  exit 0
fi

# SELF-TEST
for name in "${copies[@]:1}"; do
  report "$name"
  if [ "$copy_status" = build ] || [ -z "$copy_status" ]; then
    echo "STALL GATE SELF-TEST FAIL"
    exit 1
  fi
  for run in "${runs[@]}"; do
    run_name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    if ! grep -q "^BENCH FAIL .*${messages[$name]}" "$out/$name/obj/$run_name.log"; then
      echo "the monitor did not report the $name patch in every run"
      echo "STALL GATE SELF-TEST FAIL"
      exit 1
    fi
  done
done
echo "STALL GATE SELF-TEST PASS"

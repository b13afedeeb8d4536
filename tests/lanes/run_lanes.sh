#!/bin/bash
# Lane-count check: cases regenerated for each LANES, results bit exact, lane cycles per pair within one cycle,
# and the workload of a changing and of a static channel at the throughput goal.
# RTL_FILES overrides the design file list, LANES_LIST the lane counts, CASE_GENERATOR the generator.
# THREADS (4 unless given) is shared by the lane counts' builds, and LANES_BUILD moves the work folder.
set -uo pipefail
cd "$(dirname "$0")/../.."

rtl=${RTL_FILES:-$(ls rtl/*.sv)}
models="rtl/model/fakeram7_64x256.sv tb/cells/ICGx1_ASAP7_75t_L.v"
work=${LANES_BUILD:-build/lanes}
runs=(
  "+test=directed"
  "+test=protocol"
  "+test=subint"
  "+test=ready +seed=3"
  "+test=rate +case=rate_exact"
  "+test=rate +case=rate_update"
  "+test=discard"
  "+test=workload"
  "+test=workload +case=workload_static"
)

# Listed misses: "LANES run-name reason" per line. A listed run that fails is reported and counted
# apart; one that passes fails the check, so the list stays true.
misses=${MISSES_FILE:-tests/lanes/misses.txt}
[ -f "$misses" ] || { echo "missing $misses"; echo "LANES CHECK FAIL"; exit 1; }

# ONE LANE COUNT
# Cases, build and runs in the lane count's own folders; the output ends with the listed misses seen.
check_lanes() {
  local lanes=$1 build_jobs=$2
  local cases=$work/$lanes obj=$work/obj_$lanes
  local status=0 missed=0 run name log verdict listed
  rm -rf "$cases"
  mkdir -p "$cases" "$obj"

  if ! python3 "${CASE_GENERATOR:-model/gen_cases.py}" --lanes "$lanes" --out "$cases" > "$cases/gen.log" 2>&1; then
    echo "LANES $lanes: case generation failed"; tail -5 "$cases/gen.log"; echo "missed 0"; return 1
  fi

  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$build_jobs" \
       --top-module lanes_tb -GLANES="$lanes" -Mdir "$obj" -o sim \
       $models $rtl tb/qrd_bench.sv tests/lanes/lanes_tb.sv > "$obj/build.log" 2>&1; then
    echo "LANES $lanes: build failed"; grep -m5 "%Error" "$obj/build.log"; echo "missed 0"; return 1
  fi

  for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    log="$obj/$name.log"
    "$obj/sim" $run +casedir="$cases" +period_ns=0.889 > "$log" 2>&1
    verdict=$(grep -v -e "^- " -e "^FIGURE " "$log" | tail -1)
    listed=$(grep -v "^#" "$misses" | awk -v l="$lanes" -v n="$name" '$1 == l && $2 == n' | head -1)
    if [ "$verdict" != "BENCH PASS" ] || grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
      verdict=$(grep -m1 -e "BENCH FAIL" -e "%Error" -e "Assertion" "$log" || echo "$verdict")
      if [ -n "$listed" ]; then
        missed=$((missed + 1))
        verdict="LISTED MISS: $verdict"
      else
        status=1
      fi
    elif [ -n "$listed" ]; then
      status=1
      verdict="PASS of a listed miss; take it off $misses"
    fi
    printf "LANES %s  %-36s %s\n" "$lanes" "$name" "$verdict"
    grep -e "^rate:" -e "^FIGURE mfact_per_s" "$log" | sed 's/^/    /'
  done
  echo "missed $missed"
  return $status
}

# LANE COUNTS SIDE BY SIDE
# The counts share no files, so they build at once and split THREADS between their compilers.
lane_counts=(${LANES_LIST:-3 4 5})
threads=${THREADS:-4}
((threads >= 1)) || threads=1
slots=$((threads < ${#lane_counts[@]} ? threads : ${#lane_counts[@]}))
mkdir -p "$work"
for index in "${!lane_counts[@]}"; do
  while (($(jobs -rp | wc -l) >= slots)); do
    wait -n
  done
  build_jobs=$((threads / slots + (index % slots < threads % slots)))
  lanes=${lane_counts[index]}
  { check_lanes "$lanes" "$build_jobs"; echo "status $?"; } > "$work/$lanes.out" 2>&1 &
done
wait

status=0
missed=0
for lanes in "${lane_counts[@]}"; do
  out=$work/$lanes.out
  grep -v -e "^missed [0-9]*$" -e "^status [0-9]*$" "$out"
  grep -qx "status 0" "$out" || status=1
  seen=$(sed -n 's/^missed \([0-9]*\)$/\1/p' "$out" | tail -1)
  missed=$((missed + ${seen:-0}))
done

echo "listed misses seen: $missed"
if [ $status -eq 0 ]; then echo "LANES CHECK PASS"; else echo "LANES CHECK FAIL"; fi
exit $status

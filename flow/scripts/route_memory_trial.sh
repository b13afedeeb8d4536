#!/usr/bin/env bash
# Memory trial of the detailed router's first pass on the global-route database (make -C flow
# route-memory-trial). It runs scripts/route_trial.tcl with the given allocator and samples the
# process's resident memory every 10 s, with the router's last progress line, into memory.csv in
# build/flow/trials/NAME; it stops the router after SECONDS, or lets it end if that is 0.
#   route_memory_trial.sh NAME THREADS SECONDS [LIBRARY_TO_PRELOAD]
set -euo pipefail
name=$1 threads=$2 seconds=$3 preload=${4:-}
dir=$(dirname "$RESULTS")/trials/route_memory_$name
rm -rf "$dir" && mkdir -p "$dir"
export TRIAL_DIR=$dir
if [[ -n $preload && ! -f $preload ]]; then
  echo "route_memory_trial: $preload not found" >&2
  exit 1
fi
env ${preload:+LD_PRELOAD=$preload} openroad -exit -no_init -threads "$threads" "$FLOW_DIR/scripts/route_trial.tcl" > "$dir/route.log" 2>&1 &
pid=$!
start=$(date +%s)
echo "seconds,rss_kB,progress" > "$dir/memory.csv"
while kill -0 $pid 2>/dev/null; do
  now=$(( $(date +%s) - start ))
  rss=$(awk '/^VmRSS/ {print $2}' /proc/$pid/status 2>/dev/null || true)
  line=$(grep -a "Completing\|Start .* optimization iteration\|Number of violations" "$dir/route.log" | tail -1 | tr -d ',' || true)
  [[ -n $rss ]] && echo "$now,$rss,$line" >> "$dir/memory.csv"
  if (( seconds > 0 && now >= seconds )); then
    kill $pid
    echo "stopped after $now s" >> "$dir/memory.csv"
    break
  fi
  sleep 10
done
wait $pid || true
tail -3 "$dir/memory.csv"

# Step runner shared by ci.sh and signoff.sh. STEP_LOGS names the log folder.
passed=0
failed=0
failures=()
timings=()
steps_start=$SECONDS
mkdir -p "$STEP_LOGS"

step() {
  local name=$1
  shift
  local start=$SECONDS
  local verdict
  echo "=== $name"
  if "$@" >"$STEP_LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    verdict=pass
    tail -n 3 "$STEP_LOGS/$name.log"
  else
    failed=$((failed + 1))
    failures+=("$name")
    verdict=FAIL
    tail -n 40 "$STEP_LOGS/$name.log"
  fi
  timings+=("$(printf "%-20s %6d s  %s" "$name" $((SECONDS - start)) "$verdict")")
  echo "--- $name: $verdict ($((SECONDS - start)) s)"
}

summary() {
  echo
  printf "%s\n" "${timings[@]}" | tee "$STEP_LOGS/times.txt"
  printf "%-20s %6d s\n" total $((SECONDS - steps_start)) | tee -a "$STEP_LOGS/times.txt"
  echo
  if ((failed)); then
    echo "failed steps: ${failures[*]}"
  fi
  echo "$passed passed, $failed failed"
  ((failed == 0))
}

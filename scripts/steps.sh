# Step runner shared by ci.sh and signoff.sh. STEP_LOGS names the log folder.
passed=0
failed=0
failures=()
mkdir -p "$STEP_LOGS"

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" >"$STEP_LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -n 3 "$STEP_LOGS/$name.log"
    echo "--- $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 40 "$STEP_LOGS/$name.log"
    echo "--- $name: FAIL"
  fi
}

summary() {
  echo
  if ((failed)); then
    echo "failed steps: ${failures[*]}"
  fi
  echo "$passed passed, $failed failed"
  ((failed == 0))
}

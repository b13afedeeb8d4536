#!/usr/bin/env bash
# Rebuilds the block to GDS, then runs the project's own checks and the full sign-off.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
STEP_LOGS=build/signoff_steps
source scripts/steps.sh

# The layout must exist before anything else can be judged.
step flow make -C flow all NUM_THREADS="$threads"
if ((failed)); then
  echo "flow failed, nothing to sign off"
  exit 1
fi

# OWN CHECKS
for check in floorplan-final shares-final size bus clocks; do
  step "$check" make -C flow "$check" NUM_THREADS="$threads"
done
step image make -C flow image-final NUM_THREADS="$threads"
step scan_shift bash tests/scan_shift/run.sh
step scan_shift_self_test bash tests/scan_shift/run.sh --self-test
step reset_x bash tests/reset_x/run.sh

# HAND-OFF VIEWS
# Sign-off compares the committed views with these ([[rebuilt]]).
step handoff make -C flow handoff NUM_THREADS="$threads"
step check_views make -C flow check-views NUM_THREADS="$threads"

# SIGN-OFF
step signoff signoff run signoff/dojran_qrd.toml -j "$threads" --record
grep -E "^SIGNOFF" build/signoff_steps/signoff.log || true

summary

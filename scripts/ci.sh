#!/usr/bin/env bash
# Runs every CI step, counts passes and failures, and fails when any step fails.
set -uo pipefail
cd "$(dirname "$0")/.."

STEP_LOGS=build/ci
source scripts/steps.sh

# Tools that the checks need; a missing one is a failure, never a skip
tools() {
  local tool status=0
  for tool in python3 verilator iverilog yosys openroad sta klayout signoff; do
    command -v "$tool" || { echo "missing tool: $tool"; status=1; }
  done
  return $status
}

step tools tools
step model make model
step cases make cases-check
step bench make bench-signoff
step coverage make coverage
step mutants make mutants
step stall_gate make stall-gate
step reset_x make reset-x
step lanes make lanes
step size_self_test make size-self-test
step flow make flow-ci
step early make early

summary

#!/usr/bin/env bash
# each step runs even when an earlier one failed, and the summary line counts them
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
  echo "ci: $1"
  if make --no-print-directory "$1"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $1"
  fi
}

step model-test
step check-vectors
step bench
step place
step check-floorplan
step early
step sim-clock-switch
step sim-four-state
step sim-scan-shift
step clock-spacing-test

if [ "$failed" -ne 0 ]; then
  echo "ci: failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

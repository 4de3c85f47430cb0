#!/usr/bin/env bash
# Continuous integration steps; each is a make target, run in order.
# A step that fails is counted, and later steps that need its output still run
# where they can. The last line gives the totals.
set -uo pipefail
cd "$(dirname "$0")/.."

steps=(model-test vectors-check signoff-ci place floorplan-check early eco final-check signoff-layout equiv-final gate-checks-final)
passed=0
failed=0
failures=()
mkdir -p build/ci

for step in "${steps[@]}"; do
  start=$(date +%s)
  echo "=== $step"
  if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
    passed=$((passed + 1))
    result=PASS
  else
    failed=$((failed + 1))
    failures+=("$step")
    result=FAIL
  fi
  tail -15 "build/ci/$step.log"
  echo "=== $step $result in $(( $(date +%s) - start )) s"
done

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

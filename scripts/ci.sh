#!/usr/bin/env bash
# Continuous integration steps; each is a make target.
# Two chains run side by side: the sign-off tool's RTL checks and the model
# tests, and the layout with the checks that read it. Inside the layout chain,
# steps that need only the placement run beside the routing, and the sign-off
# tool's layout checks start as soon as the routed layout is there, beside
# the rest. Those layout checks leave out its router check, which the whole
# sign-off run makes: the router's own violation reports and the routed
# check stand in. The equivalence proofs run last: the synthesized netlist
# against the RTL, then the routed netlist against the synthesized one.
# A step that fails is counted, and later steps that need its output
# still run where they can. The thread counts keep the machine's 15 cores at
# most full. The last line gives the totals, and build/ci/times.txt the time
# of each step.
set -uo pipefail
cd "$(dirname "$0")/.."

steps=(model-test vectors-check signoff-ci gate-enable-checks gate-enable-mutants scan-ring-test scan-ring-mutant place
  floorplan-check early eco final-check routed-check lef-compare signoff-layout-ci equiv-final gate-checks-final)
rm -rf build/ci
mkdir -p build/ci

step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  echo "=== $name started"
  if make --no-print-directory "$name" "$@" > "build/ci/$name.log" 2>&1; then
    echo "PASS $(( $(date +%s) - start ))" > "build/ci/$name.result"
  else
    echo "FAIL $(( $(date +%s) - start ))" > "build/ci/$name.result"
  fi
  echo "=== $name $(cat "build/ci/$name.result")"
}

rtl_chain() {
  step signoff-ci SIGNOFF_JOBS=4
  step model-test
  step vectors-check
  step gate-enable-checks
  step gate-enable-mutants
  step scan-ring-test
  step scan-ring-mutant
}

layout_chain() {
  step place
  step floorplan-check
  step early SIGNOFF_JOBS=3 &
  step eco
  step signoff-layout-ci SIGNOFF_JOBS=8 &
  step final-check
  step routed-check
  step lef-compare
  step gate-checks-final
  wait
  step equiv-final
}

begin=$(date +%s)
rtl_chain &
layout_chain &
wait

passed=0
failed=0
failures=()
: > build/ci/times.txt
for name in "${steps[@]}"; do
  echo "=== $name"
  tail -15 "build/ci/$name.log" 2>/dev/null
  if [ -f "build/ci/$name.result" ]; then
    read -r result seconds < "build/ci/$name.result"
  else
    result=FAIL
    seconds=0
  fi
  echo "=== $name $result in $seconds s"
  printf '%s\t%s\t%s\n' "$name" "$result" "$seconds" >> build/ci/times.txt
  if [ "$result" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done
printf 'total\t\t%s\n' "$(( $(date +%s) - begin ))" >> build/ci/times.txt

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed in $(( $(date +%s) - begin )) s"
[ "$failed" -eq 0 ]

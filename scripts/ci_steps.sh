#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and ends with the count.
set -u

passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== ${name}: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ${name}: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "=== ${name}: FAILED in $((SECONDS - start)) s"
  fi
}

step function make function
step resets make check-resets
step resets-bad make check-resets-bad
step place make place-ci
step equiv make equiv
step early make early
step floorplan make check-floorplan
step floorplan-bad make check-floorplan-bad
step eco-compare-bad make check-eco-bad
step reset-xsim make reset-xsim
step reset-xsim-bad make reset-xsim-bad
step listed-misses make listed-misses
step reset-state-bad make reset-state-bad
step power-by-unit-bad make power-report-bad

# 133 MHZ GRADE
step grade-function make function-133
step grade-resets make check-resets-133
step grade-place make place-ci-133
step grade-equiv make equiv-133
step grade-early make early-133
step grade-floorplan make check-floorplan-133

if [ "${failed}" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]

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

# 133 MHZ GRADE
# Its steps run beside the base's, and each side takes seven sign-off jobs,
# which keeps CI near its time. Its output is printed after the base's.
export JOBS=7
grade_log="build/ci_grade.log"
grade_counts="build/ci_grade.counts"
mkdir -p build
rm -f "${grade_counts}"
(
  step grade-function make function-133
  step grade-resets make check-resets-133
  step grade-place make place-ci-133
  step grade-equiv make equiv-133
  step grade-early make early-133
  step grade-floorplan make check-floorplan-133
  echo "${passed} ${failed} ${failures[*]}" > "${grade_counts}"
) > "${grade_log}" 2>&1 &
grade_pid=$!

# BASE REVISION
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
step receive-cases make receive-cases
step receive-cases-bad make receive-cases-bad
step power-by-unit-bad make power-report-bad

# GRADE'S VERDICTS
wait "${grade_pid}"
cat "${grade_log}"
if [ -f "${grade_counts}" ]; then
  read -r grade_passed grade_failed grade_failures < "${grade_counts}"
  passed=$((passed + grade_passed))
  failed=$((failed + grade_failed))
  [ -n "${grade_failures}" ] && failures+=(${grade_failures})
else
  failed=$((failed + 1))
  failures+=("grade-steps")
  echo "=== grade steps: no counts written"
fi

if [ "${failed}" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]

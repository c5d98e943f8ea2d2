#!/usr/bin/env bash
# Runs the sign-off command on the base and ECO revisions and on the 133 MHz
# grade, then the project's own checks on the three layouts, and prints each
# verdict.
set -u

out="$1"
jobs="$2"
flags="${3:-}"
passed=0
failed=0
verdicts=()

record() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    verdicts+=("passed  $1${3:+ $3}")
    echo "=== $1: passed"
  else
    failed=$((failed + 1))
    verdicts+=("FAILED  $1${3:+ $3}")
    echo "=== $1: FAILED"
  fi
}

step() {
  local name="$1"
  shift
  echo "=== ${name}: $*"
  "$@"
  record "${name}" $? ""
}

# A whole sign-off run takes over an hour, most of it in DRC, so each runs in
# the background while the other steps go on; its verdict is taken when it
# ends. Only SIGNOFF PASS counts: OPEN and PARTIAL also exit 0.
start_signoff() {
  local config="$1"
  local folder="$2"
  echo "=== signoff run ${config} ${flags} (in the background, log ${folder}.log)"
  mkdir -p "$(dirname "${folder}")"
  # shellcheck disable=SC2086
  signoff run "${config}" --out "${folder}" -j "${jobs}" ${flags} > "${folder}.log" 2>&1 &
}

finish_signoff() {
  local name="$1"
  local pid="$2"
  local folder="$3"
  wait "${pid}"
  grep -E "^(PASS|FAIL|N/A) |^SIGNOFF" "${folder}.log"
  local verdict
  verdict=$(tail -n 1 "${folder}.log")
  case "${verdict}" in
    "SIGNOFF PASS"*) record "${name}" 0 "(${verdict})" ;;
    *) record "${name}" 1 "(${verdict})" ;;
  esac
}

# BASE REVISION
start_signoff signoff/gjovik_srx.toml "${out}/base"
base_pid=$!
step layout-checks make check-layout
step layout-checks-bad make check-layout-bad
step scan-shift make scan-sim
step scan-shift-bad make scan-sim-bad
step resets make check-resets
step resets-bad make check-resets-bad
step reset-xsim make reset-xsim
step reset-xsim-bad make reset-xsim-bad
step receive-cases make receive-cases
step receive-cases-bad make receive-cases-bad
step floorplan make check-floorplan
step floorplan-bad make check-floorplan-bad

# ECO REVISION
# The ECO revision shares the RTL, synthesized netlist, floorplan and scan
# chains of the base, so the checks of those above serve both.
step eco-build make eco
step eco-equivalence make equiv-eco
start_signoff signoff/gjovik_srx_eco.toml "${out}/eco"
eco_pid=$!
step eco-signoff-bad make eco-signoff-bad
step eco-compare make check-eco
step eco-compare-bad make check-eco-bad
step eco-layout-checks make check-layout-eco
step eco-scan-shift make scan-sim-eco

# 133 MHZ GRADE
# Its own synthesis, layout and scan chains from the same RTL, so the checks
# of the RTL above serve it too.
start_signoff signoff/gjovik_srx_133.toml "${out}/grade133"
grade_pid=$!
step grade-layout-checks make check-layout GRADE=133
step grade-path-classes make path-classes GRADE=133 STAGE=final
step grade-scan-shift make scan-sim GRADE=133
step grade-resets make check-resets GRADE=133
step grade-floorplan make check-floorplan GRADE=133
step grade-equivalence make equiv GRADE=133

finish_signoff signoff-base "${base_pid}" "${out}/base"
finish_signoff signoff-eco "${eco_pid}" "${out}/eco"
finish_signoff signoff-133 "${grade_pid}" "${out}/grade133"
step power-by-unit make power-report POWER_RUNS="${out}/base/power ${out}/eco/power ${out}/grade133/power"
step power-by-unit-bad make power-report-bad

echo
echo "=== VERDICTS"
printf '%s\n' "${verdicts[@]}"
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]

#!/usr/bin/env bash
# Runs the sign-off command on the layout, then the project's own checks, and
# prints each verdict.
set -u

config="$1"
out="$2"
jobs="$3"
passed=0
failed=0

step() {
  local name="$1"
  shift
  echo "=== ${name}: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ${name}: passed"
  else
    failed=$((failed + 1))
    echo "=== ${name}: FAILED"
  fi
}

# The command's own verdict line is its last line; OPEN and PARTIAL exit 0.
step signoff signoff run "${config}" --out "${out}" -j "${jobs}"
# The ECO revision's configuration adds the comparison with the routed
# database from before the ECO stage.
step eco-frozen signoff run signoff/gjovik_srx_eco.toml --only frozen --out "${out}-eco" -j "${jobs}"
step layout-checks make check-layout
step layout-checks-bad make check-layout-bad
step scan-shift make scan-sim
step scan-shift-bad make scan-sim-bad
step reset-xsim make reset-xsim
step reset-xsim-bad make reset-xsim-bad
step floorplan make check-floorplan

echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]

#!/usr/bin/env bash
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
out="${1:-build/murphi}"
mkdir -p "$out"

if ! command -v rumur > /dev/null; then
  apt-get install -y -qq rumur > /dev/null || { echo "rumur is not installed"; exit 1; }
fi
rumur --version

passed=0
failed=0

# The message model reports a state with no rule enabled. The pipeline model
# also reports a state whose every rule leads back to it, so an event that is
# never granted shows up once the run's events are spent.
for model in sidelink:stuck status_rmw:stuttering; do
  name="${model%%:*}"
  deadlock="${model##*:}"
  log="$out/$name.log"

  rumur --threads 4 --deadlock-detection "$deadlock" --output "$out/$name.c" "$here/$name.m" &&
    cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
  if [ $? -ne 0 ]; then
    echo "$name: FAILED to build"
    failed=$((failed + 1))
    continue
  fi

  start=$SECONDS
  timeout 300 "$out/$name" > "$log" 2>&1
  status=$?
  seconds=$((SECONDS - start))
  grep -E "^[[:space:]]+(cover |[0-9]+ states)" "$log"

  if [ "$status" -eq 0 ] && grep -q "No error found" "$log" && grep -qE "[0-9]+ states, " "$log"; then
    echo "$name: passed in $seconds s"
    passed=$((passed + 1))
  else
    [ "$status" -eq 124 ] && echo "$name: timed out after 300 s"
    grep -A2 "error trace for" "$log" | tail -1
    echo "$name: FAILED (exit $status, $seconds s), see $log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

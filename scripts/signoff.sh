#!/usr/bin/env bash
# sign-off of every level from the built layouts, then the project's own checks;
# each step runs even when an earlier one fails, and the summary counts them
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/signoff

step() {
  local name=$1
  shift
  echo "== $name"
  "$@" > "build/signoff/$name.log" 2>&1
  local status=$?
  tail -n 40 "build/signoff/$name.log"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# a level passes only with SIGNOFF PASS; OPEN lists its misses in signoff/pending
level() {
  local name=$1
  # SIGNOFF_FLAGS adds options such as --record or --release
  signoff run "signoff/$name.toml" --out "build/signoff/$name" ${SIGNOFF_FLAGS:-}
  local status=$?
  [ "$status" -eq 0 ] && grep -q '^SIGNOFF PASS' "build/signoff/$name/../$name.log"
}

step baq_part level baq_part
step baq_top level baq_top
step scan-shift-baq_part make --no-print-directory scan-shift-baq_part
step scan-shift-baq_top make --no-print-directory scan-shift-baq_top
step xprop make --no-print-directory xprop
step flat-timing make --no-print-directory flat-timing
step check-floorplan-baq_part make --no-print-directory check-floorplan-baq_part
step check-floorplan-baq_top make --no-print-directory check-floorplan-baq_top
step probe make --no-print-directory probe
step antenna-boundary make --no-print-directory antenna-boundary

# the ECO'd top, on the partition's 1.0 views
step baq_top_eco1 level baq_top_eco1
step scan-shift-eco1 make --no-print-directory scan-shift-eco1
step xprop-eco1 make --no-print-directory xprop-eco1
step flat-timing-eco1 make --no-print-directory flat-timing-eco1
step check-floorplan-eco1 make --no-print-directory check-floorplan-eco1
step probe-eco1 make --no-print-directory probe-eco1
step antenna-boundary-eco1 make --no-print-directory antenna-boundary-eco1

echo
grep -h '^SIGNOFF' build/signoff/baq_part.log build/signoff/baq_top.log build/signoff/baq_top_eco1.log 2>/dev/null
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

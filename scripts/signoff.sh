#!/usr/bin/env bash
# sign-off of every configuration from the built layouts, then the project's
# own checks; each step runs even when an earlier one fails, and the summary
# counts them
set -u
cd "$(dirname "$0")/.."

mkdir -p build/signoff
rm -f build/signoff/*.status

# a step writes its log and its exit status, and may run beside others
step() {
  local name=$1
  shift
  echo "== $name started $(date +%T)"
  "$@" > "build/signoff/$name.log" 2>&1
  echo $? > "build/signoff/$name.status"
  echo "== $name ended $(date +%T)"
}

# a level passes only with SIGNOFF PASS; OPEN lists its misses in signoff/pending
level() {
  local name=$1
  # SIGNOFF_FLAGS adds options such as --record or --release
  signoff run "signoff/$name.toml" --out "build/signoff/$name" ${SIGNOFF_FLAGS:-}
  local status=$?
  [ "$status" -eq 0 ] && grep -q '^SIGNOFF PASS' "build/signoff/$name.log"
}

# The antenna decks take a quarter of an hour each on four threads, so they
# run one after another beside everything else.
antenna_lane() {
  step antenna-boundary make --no-print-directory antenna-boundary
  step antenna-boundary-eco1 make --no-print-directory antenna-boundary-eco1
  step antenna-boundary-spares make --no-print-directory antenna-boundary-spares
  step antenna-boundary-v2 make --no-print-directory antenna-boundary-v2
  step antenna-boundary-v3 make --no-print-directory antenna-boundary-v3
}

# the simulations and database checks, which read no sign-off run
check_lane() {
  step scan-shift-baq_part make --no-print-directory scan-shift-baq_part
  step scan-shift-baq_top make --no-print-directory scan-shift-baq_top
  step scan-shift-eco1 make --no-print-directory scan-shift-eco1
  step scan-shift-spares make --no-print-directory scan-shift-spares
  step scan-shift-v2 make --no-print-directory scan-shift-v2
  step scan-shift-v3 make --no-print-directory scan-shift-v3
  step xprop make --no-print-directory xprop
  step xprop-eco1 make --no-print-directory xprop-eco1
  step xprop-spares make --no-print-directory xprop-spares
  step xprop-v2 make --no-print-directory xprop-v2
  step xprop-v3 make --no-print-directory xprop-v3
  step check-floorplan-baq_part make --no-print-directory check-floorplan-baq_part
  step check-floorplan-baq_top make --no-print-directory check-floorplan-baq_top
  step check-floorplan-eco1 make --no-print-directory check-floorplan-eco1
  step check-floorplan-spares make --no-print-directory check-floorplan-spares
  step check-floorplan-v2 make --no-print-directory check-floorplan-v2
  step check-floorplan-v3 make --no-print-directory check-floorplan-v3
  step spare-cover-baq_part make --no-print-directory spare-cover-baq_part
  step spare-cover-baq_top make --no-print-directory spare-cover-baq_top
  step spare-cover-v2-baq_part make --no-print-directory spare-cover-v2-baq_part
  step spare-cover-v2-baq_top make --no-print-directory spare-cover-v2-baq_top
  step spare-cover-v3-baq_part make --no-print-directory spare-cover-v3-baq_part
  step spare-cover-v3-baq_top make --no-print-directory spare-cover-v3-baq_top
  step equivalence-v3 make --no-print-directory equivalence-v3
  step mutant-proofs-v3 make --no-print-directory mutant-proofs-v3
  step sram-edges make --no-print-directory sram-edges
  step sram-edges-unmended make --no-print-directory sram-edges-unmended
  step probe make --no-print-directory probe
  step probe-eco1 make --no-print-directory probe-eco1
  step probe-spares make --no-print-directory probe-spares
  step probe-v2 make --no-print-directory probe-v2
  step probe-v3 make --no-print-directory probe-v3
}

# The partitions go first, side by side, since each top reads the report of
# its partition's run; then the tops, three and then two side by side, since
# five at once ran out of memory beside the antenna decks; then flat timing
# of each top on its own and its partition's runs.
signoff_lane() {
  step baq_part level baq_part &
  step baq_part_spares level baq_part_spares &
  step baq_part_v2 level baq_part_v2 &
  step baq_part_v3 level baq_part_v3 &
  wait
  step baq_top level baq_top &
  step baq_top_eco1 level baq_top_eco1 &
  step baq_top_spares level baq_top_spares &
  wait
  step baq_top_v2 level baq_top_v2 &
  step baq_top_v3 level baq_top_v3 &
  wait
  step flat-timing make --no-print-directory flat-timing
  step flat-timing-eco1 make --no-print-directory flat-timing-eco1
  step flat-timing-spares make --no-print-directory flat-timing-spares
  step flat-timing-v2 make --no-print-directory flat-timing-v2
  step flat-timing-v3 make --no-print-directory flat-timing-v3
  step sdc-views make --no-print-directory sdc-2.1 sdc-views
  step sdc-views-damaged make --no-print-directory sdc-views-damaged
}

antenna_lane &
check_lane &
signoff_lane &
wait

steps="baq_part baq_part_spares baq_part_v2 baq_part_v3 baq_top baq_top_eco1 baq_top_spares baq_top_v2 baq_top_v3
  scan-shift-baq_part scan-shift-baq_top scan-shift-eco1 scan-shift-spares scan-shift-v2 scan-shift-v3
  xprop xprop-eco1 xprop-spares xprop-v2 xprop-v3 flat-timing flat-timing-eco1 flat-timing-spares flat-timing-v2 flat-timing-v3
  sdc-views sdc-views-damaged
  check-floorplan-baq_part check-floorplan-baq_top check-floorplan-eco1 check-floorplan-spares check-floorplan-v2 check-floorplan-v3
  spare-cover-baq_part spare-cover-baq_top spare-cover-v2-baq_part spare-cover-v2-baq_top spare-cover-v3-baq_part spare-cover-v3-baq_top
  equivalence-v3 mutant-proofs-v3 sram-edges sram-edges-unmended probe probe-eco1 probe-spares probe-v2 probe-v3
  antenna-boundary antenna-boundary-eco1 antenna-boundary-spares antenna-boundary-v2 antenna-boundary-v3"
passed=0
failed=0
failures=()
for name in $steps; do
  echo
  echo "== $name"
  tail -n 40 "build/signoff/$name.log" 2>/dev/null
  if [ "$(cat "build/signoff/$name.status" 2>/dev/null)" = 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done

echo
for name in baq_part baq_part_spares baq_part_v2 baq_part_v3 baq_top baq_top_eco1 baq_top_spares baq_top_v2 baq_top_v3; do
  grep -h '^SIGNOFF' "build/signoff/$name.log" 2>/dev/null || echo "$name: no verdict"
done
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# the landing checks in order; each step is counted, and a step that cannot run fails
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name"
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED in $((SECONDS - start)) s, last lines:"
    tail -n 30 "build/ci/$name.log" | sed 's/^/   | /'
  fi
}

verdict() {
  # a sign-off run passes here only with an explicit verdict line
  local log=$1
  grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@"
  if [ -f "build/ci/$name.log" ] && ! verdict "build/ci/$name.log"; then
    if [[ ! " ${failures[*]-} " =~ " $name " ]]; then
      passed=$((passed - 1))
      failed=$((failed + 1))
      failures+=("$name")
      echo "   no sign-off verdict in the log"
    fi
  fi
}

signoff_step lock-design-bench-part signoff/baq_part.toml --only lock,design,bench,coverage,mutants
signoff_step lock-design-bench-top signoff/baq_top.toml --only lock,design,bench,coverage,mutants
step eco-sources make eco-sources
signoff_step lock-design-bench-eco1 signoff/baq_top_eco1.toml --only lock,design,bench,coverage,mutants

# The spared partition reads 1.0's RTL and bench, and shares the bench,
# coverage and mutant runs of lock-design-bench-part. The spared top reads
# 1.1's patched RTL and bench, and shares those of lock-design-bench-eco1.
signoff_step lock-design-part-spares signoff/baq_part_spares.toml --only lock,design
signoff_step lock-design-top-spares signoff/baq_top_spares.toml --only lock,design

# Release 2.1's partition is 2.0's, which reads the same RTL and bench as
# 1.2 and shares the bench, coverage and mutant runs of
# lock-design-bench-part. Its top reads 2.0's RTL with the waveform table's
# patch, whose bench, coverage and mutants run in the full sign-off; here its
# sources are patched and checked.
signoff_step lock-design-part-v2 signoff/baq_part_v2.toml --only lock,design
step v2-sources make v2-sources
signoff_step lock-design-top-v2 signoff/baq_top_v2.toml --only lock,design

# Release 3.0 reads the RTL with the power patch. Its bench, coverage and
# mutants run in the full sign-off; here its sources are patched, checked,
# and its synthesized partition is proven equal to 2.0's RTL.
step v3-sources make v3-sources
signoff_step lock-design-part-v3 signoff/baq_part_v3.toml --only lock,design
signoff_step lock-design-top-v3 signoff/baq_top_v3.toml --only lock,design
step equivalence-v3 make v3-synth equivalence-v3
# the quick mutant proofs: two survivors, top 27 with scan_en held as
# [[inserted]] holds it, and the two that must be found different: top 27
# with neither test input held and a mutant that the bench catches
step mutant-proofs-quick make mutant-proof-part-26 mutant-proof-top-27 mutant-proof-top-27-free mutant-proof-part-0
# the waveform table's memory inputs at a main reset, on 2.1's RTL and on
# 2.0's, where the check must find the fault
step sram-edges make sram-edges sram-edges-unmended
step probe-latency make probe
step flow-part-place make place-part
step floorplan-check make check-floorplan
step equivalence-part make equivalence-baq_part
signoff_step early-part signoff/baq_part.toml --early build/baq_part/place.def
step flow-top-synth make synth-top abstract-baq_part
signoff_step early-top signoff/baq_top.toml --early build/baq_top/synth.v

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

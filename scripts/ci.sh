#!/usr/bin/env bash
# Test command of the project
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one step, keep its log, count its result
step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "ci: $name ..."
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - started)) s, last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log" | sed 's/^/    /'
  fi
}

# Check that a signoff run ends with an accepted verdict
signoff_step() {
  local log=$1
  shift
  signoff run "$@" | tee "$log"
  local status=${PIPESTATUS[0]}
  grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log" && [ "$status" -eq 0 ]
}

step top_function signoff_step build/ci/top_function.verdict signoff/jojoba_dsc.toml \
  --only lock,design,bench,coverage,mutants --out build/signoff/ci_top_function -j 8
step cscan_function signoff_step build/ci/cscan_function.verdict signoff/cscan.toml \
  --only lock,design,bench,coverage,mutants --out build/signoff/ci_cscan_function -j 8
step latency make latency
step make_rebuild make check-make
step unit make unit

step flow make ci-flow
step cscan_early signoff_step build/ci/cscan_early.verdict signoff/cscan.toml \
  --early build/cscan/3_place.odb --out build/signoff/ci_cscan_early
step top_early signoff_step build/ci/top_early.verdict signoff/jojoba_dsc.toml \
  --early build/jojoba_dsc/3_place.odb --out build/signoff/ci_top_early

if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

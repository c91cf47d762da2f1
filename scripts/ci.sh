#!/usr/bin/env bash
# the test command: every step runs, and the last line counts them
set -uo pipefail
cd "$(dirname "$0")/.."

JOBS=${JOBS:-8}
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$(date +%s)
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($(( $(date +%s) - start )) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/  /'
  fi
}


step lock signoff lock
step cases make check-cases
step unit make unit
step release make check-release
step signoff-function signoff run signoff/sadr_eq.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j "$JOBS"
step lanes make bench-lanes
step flow make ci-flow NUM_CORES=4
step early make early
step reset-sim make reset-sim
step reset-sim-negative make reset-sim-negative
step floorplan make check-floorplan
step floorplan-negative make check-floorplan-negative

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

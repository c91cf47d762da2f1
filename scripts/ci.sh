#!/usr/bin/env bash
# the test command: every step runs, and the last line counts them
set -uo pipefail
cd "$(dirname "$0")/.."

JOBS=${JOBS:-6}
mkdir -p build/ci
rm -f build/ci/*.result

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$(date +%s)
  if "$@" > "$log" 2>&1; then
    echo "PASS $name ($(( $(date +%s) - start )) s)" > build/ci/$name.result
  else
    {
      echo "FAIL $name ($(( $(date +%s) - start )) s), last lines of $log:"
      tail -25 "$log" | sed 's/^/  /'
    } > build/ci/$name.result
  fi
  cat build/ci/$name.result
}

# shared inputs first, so that the parallel groups below find the release and cases built
step lock signoff lock
step cases make check-cases
step release make check-release

# Three groups side by side, each on its own build folders: the function checks (the sign-off command at
# $JOBS jobs), the bench at two lane counts and its negative cases (4 compile threads), and the flow to placement with the checks that
# read its databases (4 threads). A group's steps run in order, since each reads what the one before built.
{
  step unit make unit
  step signoff-function signoff run signoff/sadr_eq.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j "$JOBS"
} &
{
  step lanes make bench-lanes
  step bench-negative make bench-negative
} &
{
  step flow make ci-flow NUM_CORES=4
  step early make early
  step reset-sim make reset-sim
  step reset-sim-negative make reset-sim-negative
  step floorplan make check-floorplan
  step floorplan-negative make check-floorplan-negative
} &
wait

echo
passed=0
failed=0
for name in lock cases release unit signoff-function lanes bench-negative flow early reset-sim reset-sim-negative floorplan \
    floorplan-negative; do
  if [ ! -f build/ci/$name.result ]; then
    echo "failed: $name (no result)"
    failed=$((failed + 1))
  elif grep -q '^PASS' build/ci/$name.result; then
    passed=$((passed + 1))
  else
    echo "failed: $name"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/bin/bash
# the CI steps, each counted; a step that can't run counts as failed
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED"
  fi
}

# the bench and its mutants need only the sources, so they run beside the flow
mkdir -p build
signoff run signoff/illite_gpm.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci \
  > build/ci_bench.log 2>&1 &
bench_pid=$!

step model make test-model
step library make lib
step synthesis make synth
step cells-synth python3 scripts/check_cells.py build/synth/illite_gpm.v
step equivalence-synth make equiv-synth
step flow make finish eco-shift
step flow-gate python3 scripts/flow_gate.py
step early signoff run signoff/illite_gpm.toml --early build/pnr/2_place.def -j 4 --out build/signoff/early
step floorplan make check-floorplan
step equivalence-layout make equiv-layout

bench_finished() {
  wait "$bench_pid"
  local status=$?
  cat build/ci_bench.log
  return $status
}
step bench bench_finished
step bench-lanes8 make bench-lanes8

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

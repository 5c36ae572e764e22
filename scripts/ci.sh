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
step early-1500 signoff run signoff/illite_gpm_1500.toml --early build/pnr/2_place.def -j 4 --out build/signoff/early_1500
step floorplan make check-floorplan
step spares make check-spares
step spares-self-test make check-spares-self-test
step equivalence-layout make equiv-layout
step lane-stages make prove-lane-stages
step compare-exchange make prove-compare prove-compare-self-test
step eco-metal-self-test make eco-metal-self-test
step layout-hash-self-test make layout-hash-self-test

# the eight-lane derivative: all bench runs at eight lanes, and its flow through placement
step bench-l8 signoff run signoff/illite_gpm_l8.toml --only lock,design,bench -j 4 --out build/signoff/ci_l8
step synthesis-l8 make synth PRODUCT=l8
step period-l8 grep -qx 'CORE_PERIOD_PS 709' build/l8/core_period.txt
step placement-l8 make place PRODUCT=l8
step early-l8 signoff run signoff/illite_gpm_l8.toml --early build/l8/pnr/2_place.def -j 4 --out build/signoff/early_l8
step floorplan-l8 make check-floorplan PRODUCT=l8
step spares-l8 make check-spares PRODUCT=l8

bench_finished() {
  wait "$bench_pid"
  local status=$?
  cat build/ci_bench.log
  return $status
}
step bench bench_finished

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

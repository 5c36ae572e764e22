#!/bin/bash
# formal/prove_lane_stages.sh OUT_DIR
# Proves gpm_cost_tree and gpm_blend equal to their versions at LANE_STAGES_REFERENCE (the release 1.2
# commit by default), then proves that the same check catches a broken copy of each. Writes
# OUT_DIR/result.txt with one verdict per run (proved, disproved or undecided) and exits 1 unless the
# two modules are proved and both broken copies disproved.
set -euo pipefail

mkdir -p "$1"
out=$(cd "$1" && pwd)
root=$(cd "$(dirname "$0")/.." && pwd)
reference=${LANE_STAGES_REFERENCE:-baf5f8ae0a29e0c7d0082ff3c01189d4ef4b3767}
limit=${FORMAL_SECONDS:-600}

for tool in yosys yosys-abc git timeout; do
  command -v $tool > /dev/null || { echo "prove_lane_stages: $tool not found" >&2; exit 1; }
done

rm -rf "${out:?}"/*
mkdir -p "$out/reference" "$out/broken"

# reference modules, renamed so that both versions can be read together
for module in gpm_cost_tree gpm_blend; do
  git -C "$root" show "$reference:rtl/$module.sv" \
    | sed "s/^module $module\b/module ${module}_reference/" > "$out/reference/$module.sv"
  grep -q "^module ${module}_reference" "$out/reference/$module.sv" \
    || { echo "prove_lane_stages: no module $module at $reference" >&2; exit 1; }
done

# broken copies: one compressor carry of the tree and one sum bit of the blend rows inverted
sed 's/assign carry\[k\] = (a & b) | (d & (a ^ b));/assign carry[k] = ((a \& b) | (d \& (a ^ b))) ^ (l == 1 \&\& c == 3 \&\& k == 0);/' \
  "$root/rtl/gpm_cost_tree.sv" > "$out/broken/gpm_cost_tree.sv"
sed 's/assign partial_sum = row_low_wide ^ row_high_wide ^ p1_scaled;/assign partial_sum = row_low_wide ^ row_high_wide ^ p1_scaled ^ 19'"'"'h00400;/' \
  "$root/rtl/gpm_blend.sv" > "$out/broken/gpm_blend.sv"
for module in gpm_cost_tree gpm_blend; do
  if cmp -s "$root/rtl/$module.sv" "$out/broken/$module.sv"; then
    echo "prove_lane_stages: the broken copy of $module is not broken; its edit no longer matches the RTL" >&2
    exit 1
  fi
done

# One miter a run. Every register becomes an input (its output) and an output (its next value), so
# the combinational check compares the next state and the outputs for every state. Both versions
# must have the same registers, or the miter is refused. The miter is collapsed into a BDD, which
# stays small for sums in any order, where SAT on the adder trees gives no answer.
prove() {
  local run=$1 module=$2 candidate=$3
  local dir=$out/$run
  mkdir -p "$dir"
  yosys -q -l "$dir/miter.log" -p "
    read_slang $out/reference/$module.sv $candidate
    proc
    opt_expr -mux_undef
    opt_clean
    expose -dff -evert-dff ${module}_reference $module
    opt_clean
    miter -equiv -flatten ${module}_reference $module miter
    hierarchy -top miter
    flatten
    techmap
    opt -fast
    aigmap
    write_aiger -zinit $dir/miter.aig
  " > /dev/null 2>&1 || { echo "undecided"; return; }
  timeout "$limit" yosys-abc -c "read_aiger $dir/miter.aig; strash; print_stats; collapse; strash; print_stats; dsat" \
    > "$dir/abc.log" 2>&1 || true
  if grep -q "^UNSATISFIABLE" "$dir/abc.log"; then
    echo "proved"
  elif grep -q "^SATISFIABLE" "$dir/abc.log"; then
    echo "disproved"
  else
    echo "undecided"
  fi
}

# run, module, candidate file, verdict that must come out
runs=(
  "cost_tree gpm_cost_tree $root/rtl/gpm_cost_tree.sv proved"
  "blend gpm_blend $root/rtl/gpm_blend.sv proved"
  "cost_tree_broken gpm_cost_tree $out/broken/gpm_cost_tree.sv disproved"
  "blend_broken gpm_blend $out/broken/gpm_blend.sv disproved"
)

status=0
for entry in "${runs[@]}"; do
  read -r run module candidate expected <<< "$entry"
  verdict=$(prove "$run" "$module" "$candidate")
  echo "$run: $verdict" | tee -a "$out/result.txt"
  if [ "$verdict" != "$expected" ]; then
    echo "prove_lane_stages: $run is $verdict, expected $expected" >&2
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit $status

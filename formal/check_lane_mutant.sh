#!/bin/bash
# formal/check_lane_mutant.sh OUT_DIR LANE TARGET CHANGE [STEADY FLUSH]
# TARGET is a register of gpm_lane, with a bit index for a bus (accumulator[0]), and CHANGE its stuck
# value (0 or 1) or invert-SIGNAL for one read of SIGNAL inverted in its next value (invert-last_e7),
# or TARGET is a clock gate instance of the lane and CHANGE a fault of mutate_gate.py.
# Writes OUT_DIR/result.txt with one verdict per check: proved, disproved, undecided or skipped. With
# STEADY and FLUSH (each proved, disproved, any or skip) it exits 1 unless the verdicts are those.
# FORMAL_LANES gives the product's lane count (16 or 8, 16 by default as in the RTL), and
# FORMAL_PDR_OPTIONS adds options to pdr in the steady check.
set -euo pipefail

mkdir -p "$1"
out=$(cd "$1" && pwd)
lane=$2
target=$3
change=$4
expect_steady=${5:-any}
expect_flush=${6:-any}
root=$(cd "$(dirname "$0")/.." && pwd)
formal=$root/formal
limit=${FORMAL_SECONDS:-2400}
pdr_options=${FORMAL_PDR_OPTIONS:-}
lanes=${FORMAL_LANES:-16}
unit="gpm_clock_gate.sv gpm_sram_weight.sv gpm_blend.sv gpm_cost_tree.sv gpm_broadcast.sv gpm_lane_field.sv"

case $lanes in
  8 | 16) ;;
  *) echo "check_lane_mutant: FORMAL_LANES is 8 or 16, not '$lanes'" >&2; exit 1 ;;
esac
weight_rams=$((16 / lanes))

if [ "$lane" -ge "$lanes" ]; then
  echo "check_lane_mutant: the field has no lane $lane at $lanes lanes" >&2
  exit 1
fi

# the steady check keeps lane 0, which drives grp_valid, and the faulty lane (lane 3 beside lane 0)
kept=0,$lane
if [ "$lane" = 0 ]; then
  kept=0,3
fi

rm -rf "${out:?}"/*
cd "$out"

case $change in
  0 | 1)
    register=${target%%\[*}
    bit=0
    if [ "$register" != "$target" ]; then
      bit=${target#*\[}
      bit=${bit%\]}
    fi
    fault=(--register "$register" --bit "$bit" --value "$change")
    ;;
  invert-*)
    fault=(--register "$target" --invert "${change#invert-}")
    ;;
  *)
    fault=(--gate "$target" --fault "$change")
    ;;
esac

# the full fields for the flush check, and fields with only the kept lanes for the steady check
python3 "$formal/mutate_lane.py" --rtl "$root/rtl" --out rtl_mutant --lane "$lane" "${fault[@]}" > mutate.log
python3 "$formal/mutate_lane.py" --rtl "$root/rtl" --out rtl_kept --lane "$lane" --keep "$kept" >> mutate.log
python3 "$formal/mutate_lane.py" --rtl "$root/rtl" --out rtl_kept_mutant --lane "$lane" --keep "$kept" "${fault[@]}" \
  >> mutate.log

# each unit flattened, with its clock gates as enables and its weight memories cut out to ports
read_unit() {
  local name=$1
  local kept=$2
  shift 2
  yosys -q -l "read_$name.log" -p "read_verilog -lib $formal/icg_box.v $formal/memory_box.v; \
    read_slang --top gpm_lane_field -G LANES=$lanes --ignore-assertions $*; hierarchy -top gpm_lane_field; \
    proc; opt_expr -mux_undef; flatten; opt_clean; rename gpm_lane_field field_$name; write_json ${name}_gated.json"
  python3 "$formal/gates_to_enables.py" "${name}_gated.json" "${name}_enabled.json" --expect-gates $((2 * kept)) \
    >> gates.log
  python3 "$formal/memories_to_ports.py" "${name}_enabled.json" "$name.json" \
    --expect-memories $((kept * weight_rams)) >> memories.log
}

sources() {
  local folder=$1
  shift
  for file in "$@"; do
    echo "$folder/$file"
  done
  if [ -f "$folder/gpm_clock_gate_fault.sv" ]; then
    echo "$folder/gpm_clock_gate_fault.sv"
  fi
}

read_unit full_original "$lanes" $(sources "$root/rtl" $unit gpm_lane.sv)
read_unit full_mutant "$lanes" $(sources rtl_mutant $unit gpm_lane_fault.sv)
read_unit original 2 $(sources rtl_kept $unit gpm_lane_fault.sv)
read_unit mutant 2 $(sources rtl_kept_mutant $unit gpm_lane_fault.sv)

to_aiger="proc; flatten; techmap; dffunmap; aigmap; opt_clean"

# The steady check powers both units up alike except their accumulators (two lanes, 68 flip-flops in
# all), which keep their power-up value through a reset and so start free and independent.
# pdr depends on the order of the latches in the AIG, so each product keeps the order it was proved in.
# Only the eight-lane wrapper is derived with chparam. Derived at 16 lanes, or read at eight with the
# count as a define, the order changed and pdr gave no answer in 20 minutes.
steady_parameters=
if [ "$lanes" != 16 ]; then
  steady_parameters="-chparam LANES $lanes"
fi
yosys -q -l steady.log -p "read_json original.json; read_json mutant.json; \
  read_verilog -sv $formal/lane_steady.sv; hierarchy -top lane_steady $steady_parameters; $to_aiger; \
  select -set free w:*accumulator* %x*:+\$_DFF_P_[Q]; select -assert-count 68 @free t:\$_DFF_P_ %i; \
  setundef -init -zero @free %n; write_aiger -zinit steady.aig" 2> /dev/null

# The flush check compares each unit with a copy of itself from free start values. The accumulators
# are left out of the comparison, and so is the cost output that shows them.
yosys -q -l flush.log -p "read_json full_original.json; read_json full_mutant.json; \
  expose -dff w:* w:*accumulator* %d; delete -port w:grp_cost; opt_clean; select -assert-none w:*accumulator*; \
  miter -equiv -flatten -make_outputs field_full_original field_full_original original_miter; \
  miter -equiv -flatten -make_outputs field_full_mutant field_full_mutant mutant_miter; \
  read_verilog -sv $formal/lane_flush.sv; hierarchy -top lane_flush; $to_aiger; \
  write_aiger -zinit flush.aig" 2> /dev/null

# A wrapper port that does not match its unit is only a warning in yosys, so it stops the run here.
if grep "Resizing cell port" steady.log flush.log; then
  echo "check_lane_mutant: a wrapper port does not match the units" >&2
  exit 1
fi

# Unbounded: ABC's sequential equivalence flow shrinks the miter, and pdr proves what is left. The
# flow retimes, merges signals that induction shows equal and rewrites, then hands back the miter
# it could not decide (dprove -u, with its own pdr off). Induction alone does not close the check,
# because the pipeline data of the two units agree only while their valid bits are set, and scorr
# then pdr had no answer on mutant 91 in 7,140 s. A proof counts only when pdr has checked its
# invariant again, and a failure only when testcex has replayed the trace.
prove_steady() {
  local status=0
  timeout "$limit" yosys-abc -c "read_aiger steady.aig; print_stats; strash; dprove -p -u -v; print_stats; \
    pdr $pdr_options -T $((limit - 60)) -v; testcex -a" > steady.proof.log 2>&1 || status=$?
  if grep -q "^Property proved" steady.proof.log \
      && grep -q "^Verification of invariant with [0-9]* clauses was successful" steady.proof.log; then
    echo "steady proved: $(grep -m1 -o '^Invariant F\[[0-9]*\] : [0-9]* clauses' steady.proof.log)"
  elif grep -q "was asserted in frame" steady.proof.log && grep -q "The cex is correct" steady.proof.log; then
    echo "steady disproved: $(grep -m1 -o 'was asserted in frame [0-9]*' steady.proof.log)"
  else
    echo "steady undecided (exit $status)"
  fi
}

prove_flush() {
  local status=0
  timeout "$limit" yosys-abc -c "read_aiger flush.aig; print_stats; frames -F 9 -i; strash; print_stats; iprove" \
    > flush.proof.log 2>&1 || status=$?
  if grep -q "^UNSATISFIABLE" flush.proof.log; then
    echo "flush proved"
  elif grep -q "^SATISFIABLE" flush.proof.log; then
    echo "flush disproved: $(grep -m1 '^SATISFIABLE' flush.proof.log)"
  else
    echo "flush undecided (exit $status)"
  fi
}

for check in steady flush; do
  expected=expect_$check
  if [ "${!expected}" = skip ]; then
    echo "$check skipped" > $check.result
  else
    prove_$check > $check.result &
  fi
done
wait
cat steady.result flush.result | tee result.txt

verdict() {
  cut -d' ' -f2 "$1.result" | tr -d ':'
}

status=0
for check in steady flush; do
  expected=expect_$check
  if [ "${!expected}" = skip ]; then
    continue
  fi
  if [ "${!expected}" != any ] && [ "$(verdict $check)" != "${!expected}" ]; then
    echo "$check: expected ${!expected}"
    status=1
  fi
done
exit $status

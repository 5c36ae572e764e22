#!/bin/bash
# formal/check_mutant.sh OUT_DIR MODULE STAGE FAULT [STEADY FLUSH]
# Writes OUT_DIR/result.txt with one verdict per check: proved, disproved or undecided. With STEADY and
# FLUSH (each proved, disproved or any) it exits 1 unless the verdicts are those.
# FORMAL_LANES gives the product's lane count (16 or 8, 16 by default as in the RTL).
set -euo pipefail

mkdir -p "$1"
out=$(cd "$1" && pwd)
module=$2
stage=$3
fault=$4
expect_steady=${5:-any}
expect_flush=${6:-any}
root=$(cd "$(dirname "$0")/.." && pwd)
formal=$root/formal
limit=${FORMAL_SECONDS:-1800}
lanes=${FORMAL_LANES:-16}
unit="gpm_clock_gate.sv gpm_compare_exchange.sv gpm_sort16.sv gpm_merge32.sv gpm_merge_keep32.sv gpm_rank.sv"

# At eight lanes the even group waits in a gated register (g_pair.u_even_gate), one more gate and one
# more register between the costs and res_mode, so the flush takes one more edge.
case $lanes in
  16) gates=14; flush_edges=13 ;;
  8) gates=15; flush_edges=14 ;;
  *) echo "check_mutant: FORMAL_LANES is 8 or 16, not '$lanes'" >&2; exit 1 ;;
esac
flush_edges=${FORMAL_FLUSH_EDGES:-$flush_edges}

rm -rf "${out:?}"/*
cd "$out"

python3 "$formal/mutate_gate.py" --rtl "$root/rtl" --out rtl_mutant --module "$module" --stage "$stage" \
  --fault "$fault" > mutate.log

# each unit flattened, with its clock gates as enables
read_unit() {
  local name=$1
  shift
  yosys -q -l "read_$name.log" -p "read_verilog -lib $formal/icg_box.v; \
    read_slang --top gpm_rank -G LANES=$lanes --ignore-assertions $*; hierarchy -top gpm_rank; proc; flatten; \
    opt_clean; rename gpm_rank rank_$name; write_json ${name}_gated.json"
  python3 "$formal/gates_to_enables.py" "${name}_gated.json" "$name.json" --expect-gates $gates >> gates.log
}

read_unit original $(for file in $unit; do echo "$root/rtl/$file"; done)
read_unit mutant rtl_mutant/gpm_clock_gate_fault.sv $(for file in $unit; do echo "rtl_mutant/$file"; done)

# The steady check powers both copies up alike, resets them once and runs without another reset.
# The flush check holds the reset from free start values. Options that use don't-care start values
# are left out, because the flush check needs every register to start free.
to_aiger="proc; flatten; techmap; dffunmap; aigmap; opt_clean"

# The 16-lane wrappers are read with their defaults, which keeps the model of the earlier proofs.
steady_parameters=
flush_parameters=
if [ "$lanes" != 16 ]; then
  steady_parameters="-chparam LANES $lanes"
  flush_parameters="-chparam LANES $lanes"
fi
if [ "$flush_edges" != 13 ]; then
  flush_parameters="$flush_parameters -chparam FLUSH_EDGES $flush_edges"
fi

yosys -q -l steady.log -p "read_json original.json; read_json mutant.json; \
  read_verilog -sv $formal/rank_steady.sv; hierarchy -top rank_steady $steady_parameters; $to_aiger; \
  setundef -init -zero; write_aiger -zinit steady.aig" 2> /dev/null

yosys -q -l flush.log -p "read_json original.json; read_json mutant.json; \
  expose -dff -shared rank_original rank_mutant; \
  miter -equiv -flatten -make_outputs rank_original rank_mutant rank_miter; \
  read_verilog -sv $formal/rank_flush.sv; hierarchy -top rank_flush $flush_parameters; $to_aiger; \
  write_aiger -zinit flush.aig" 2> /dev/null

# A wrapper port that does not match its unit is only a warning in yosys, so it stops the run here.
if grep "Resizing cell port" steady.log flush.log; then
  echo "check_mutant: a wrapper port does not match the units" >&2
  exit 1
fi

# Unbounded: signal correspondence and induction on the sequential miter. Retiming is off and the
# conflict limit per node is 20 times the default, because with the defaults mutant 95 gave no
# answer in 30 minutes. A difference that the first bounded check finds is reported in lower case.
prove_steady() {
  local status=0
  timeout "$limit" yosys-abc -c "read_aiger steady.aig; print_stats; dprove -r -m -C 20000 -v" > steady.proof.log 2>&1 || status=$?
  if grep -q "^Networks are equivalent" steady.proof.log; then
    echo "steady proved"
  elif grep -qi "^Networks are not equivalent" steady.proof.log; then
    echo "steady disproved: $(grep -m1 -i 'asserted in frame\|failed in frame' steady.proof.log || true)"
  else
    echo "steady undecided (exit $status)"
  fi
}

# The flush is a claim about the first edges of a reset, so unrolling two frames more from free start
# values covers it whole.
prove_flush() {
  local status=0
  timeout "$limit" yosys-abc -c "read_aiger flush.aig; print_stats; frames -F $((flush_edges + 2)) -i; strash; \
    print_stats; iprove" \
    > flush.proof.log 2>&1 || status=$?
  if grep -q "^UNSATISFIABLE" flush.proof.log; then
    echo "flush proved"
  elif grep -q "^SATISFIABLE" flush.proof.log; then
    echo "flush disproved: $(grep -m1 '^SATISFIABLE' flush.proof.log)"
  else
    echo "flush undecided (exit $status)"
  fi
}

prove_steady > steady.result &
prove_flush > flush.result &
wait
cat steady.result flush.result | tee result.txt

verdict() {
  cut -d' ' -f2 "$1.result" | tr -d ':'
}

status=0
for check in steady flush; do
  expected=expect_$check
  if [ "${!expected}" != any ] && [ "$(verdict $check)" != "${!expected}" ]; then
    echo "$check: expected ${!expected}"
    status=1
  fi
done
exit $status

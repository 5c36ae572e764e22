#!/bin/bash
# sequential equivalence of the rank unit with one clock gate made faulty, by eqcheck with free registers
# tools/prove_rank_gates.sh OUT_DIR MODULE STAGE FAULT [unit|observed]
# unit compares the ports of gpm_rank. observed compares formal/rank_observed.sv, which stretches every
# reset to 16 edges and shows res_mode only with res_valid.
# The checker refuses paths through links and inputs in its working folder, so it runs in the real
# folder with its inputs one folder below.
set -euo pipefail

mkdir -p "$1"
out=$(readlink -f "$1")
module=$2
stage=$3
fault=$4
view=${5:-observed}
root=$(cd "$(dirname "$0")/.." && pwd)
lib_dir=$(readlink -f "${LIB_DIR:-$root/build/lib}")
threads=${EQUIV_THREADS:-4}
unit="gpm_clock_gate.sv gpm_compare_exchange.sv gpm_sort16.sv gpm_merge32.sv gpm_merge_keep32.sv gpm_rank.sv"

rm -rf "${out:?}"/*
mkdir -p "$out/in" "$out/net"
cd "$out"

python3 "$root/formal/mutate_gate.py" --rtl "$root/rtl" --out rtl_mutant --module "$module" --stage "$stage" \
  --fault "$fault" > mutate.log

if [ "$view" = observed ]; then
  top=rank_observed
  wrapper=$root/formal/rank_observed.sv
else
  top=gpm_rank
  wrapper=
fi

libs=$(ls "$lib_dir"/*_SS_nldm_*.lib)
lib_args=$(for lib in $libs; do echo --lib "$lib"; done)
original=$(for file in $unit; do echo "$root/rtl/$file"; done)
mutant="rtl_mutant/gpm_clock_gate_fault.sv $(for file in $unit; do echo "rtl_mutant/$file"; done)"

# golden: the original unit as read, candidate: the faulty unit synthesized with its registers kept
gatesyn ref --top $top $lib_args --ignore-assertions --findings in/findings.txt -o in/ref.v \
  $original $wrapper > ref.log 2>&1
gatesyn --top $top $lib_args --period 709 --same-polarity --registers keep --ignore-assertions \
  --dont-use 'DFFHQx4_*' --dont-use 'DFFLQ*' --dont-use 'DFFLQN*' --dont-use 'SDFL*' \
  --threads "$threads" --stages net/stages -o in/net.v $mutant $wrapper > synth.log 2>&1

liberty=$(for lib in $libs; do printf "'%s', " "$lib"; done)
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [${liberty%, }]"
  echo "registers: free"
  echo "mode: reset"
  echo "reset: {rst_n: 0}"
  echo "reset_cycles: 16"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  if [ "$view" = unit ]; then echo "constants: {scan_en: 0}"; fi
  echo "hints: ['net/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: ${EQUIV_WALL_S:-900}"
  echo "report_json: 'report.json'"
  echo "trace_vcd: 'difference.vcd'"
} > job.yaml

set +e
eqcheck --config job.yaml > equiv.log 2>&1
status=$?
set -e
grep -h 'Verdict' equiv.log || tail -3 equiv.log
exit $status

#!/bin/bash
# formal/prove_compare_exchange.sh OUT_DIR [RTL_FILE]
# Proves gpm_compare_exchange (rtl/gpm_compare_exchange.sv or RTL_FILE) equal to the plain compare and
# swap of compare_exchange_reference.sv, for the rank's key width at every group size and for a few
# other widths. Exits 1 unless every case is proved.
set -euo pipefail

mkdir -p "$1"
out=$(cd "$1" && pwd)
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(readlink -f "${2:-$root/rtl/gpm_compare_exchange.sv}")
reference=$root/formal/compare_exchange_reference.sv

# width and group size of each case; the rank unit uses the default group at width 23
cases="23:1 23:2 23:3 23:4 23:5 23:6 23:7 23:8 23:12 23:23 23:30 1:4 4:4 5:4 17:4 32:4"

rm -f "$out"/*.log "$out/result.txt"
status=0
for case in $cases; do
  width=${case%:*}
  group=${case#*:}
  log=$out/width${width}_group${group}.log
  if yosys -q -l "$log" -p "read_slang --top gpm_compare_exchange --top compare_exchange_reference \
      -G WIDTH=$width -G GROUP=$group $rtl $reference; proc; opt_clean; \
      miter -equiv -flatten -make_assert gpm_compare_exchange compare_exchange_reference miter; \
      hierarchy -top miter; sat -verify -prove-asserts -show-inputs miter" > /dev/null 2>&1 \
      && grep -q "SAT proof finished - no model found: SUCCESS" "$log"; then
    echo "width $width group $group: proved" | tee -a "$out/result.txt"
  else
    echo "width $width group $group: FAILED (see $log)" | tee -a "$out/result.txt"
    status=1
  fi
done
exit $status

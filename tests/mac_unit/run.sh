#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : build and run the mac_unit test at both digits
# ----------------------------------------------------------------------------
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/mac/test
status=0
for digit in 64 32; do
  mkdir -p "$build/digit$digit"
  verilator --binary --timing -j 3 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-INITIALDLY \
    -GMAC_DIGIT=$digit --top-module mac_unit_tb \
    --Mdir "$build/digit$digit" -o mac_unit_tb \
    "$root/rtl/ite_pkg.sv" "$root/rtl/gf_multiply.sv" "$root/rtl/mac_unit.sv" \
    "$root/tests/mac_unit/mac_unit_tb.sv" > "$build/digit$digit/build.log" 2>&1 \
    || { echo "MAC_DIGIT $digit: build failed, see $build/digit$digit/build.log"; status=1; continue; }
  "$build/digit$digit/mac_unit_tb" > "$build/digit$digit/run.log" 2>&1 || true
  # The simulator's own closing lines start with a dash
  summary=$(grep -v '^- ' "$build/digit$digit/run.log" | tail -n 1)
  echo "MAC_DIGIT $digit: $summary"
  echo "$summary" | grep -q '^[0-9]* passed, 0 failed$' || status=1
done
exit $status

#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# self_test.sh : scan simulation on a netlist and on a broken copy
# ------------------------------------------------------------------------------
#
# Usage: tests/scan/self_test.sh LEVEL NETLIST CHAINFILE
#
# Passes when the netlist passes and its copy with one chain stage bypassed
# fails on exactly that chain.

set -euo pipefail

if [[ $# -ne 3 ]]; then
  echo "usage: $0 LEVEL NETLIST CHAINFILE" >&2
  exit 2
fi
level=$1
netlist=$2
chain_file=$3

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${SCAN_WORK:-$root/build/scan/sim/$level}
mkdir -p "$work/broken"

# ==============================================================================
# Netlist as stitched
# ==============================================================================
SCAN_WORK=$work "$here/run.sh" "$level" "$netlist" "$chain_file"

# ==============================================================================
# One stage bypassed
# ==============================================================================
"$here/break_chain.py" "$netlist" "$chain_file" "$work/broken/netlist.v"
broken_chain=$(awk '$1 == "chain" { print $2; exit }' "$chain_file")
if SCAN_WORK=$work/broken "$here/run.sh" "$level" "$work/broken/netlist.v" "$chain_file"; then
  echo "SELF TEST FAIL: the broken netlist passed"
  exit 1
fi
failed=$(grep -cE '^chain .* FAIL' "$work/broken/simulation.log" || true)
if [[ $failed -ne 1 ]] || ! grep -qE "^chain +$broken_chain .* FAIL" "$work/broken/simulation.log"; then
  echo "SELF TEST FAIL: expected chain $broken_chain alone to fail"
  exit 1
fi
echo "SELF TEST PASS: chain $broken_chain fails with one stage bypassed"

#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run.sh : scan shift simulation of a final netlist
# ------------------------------------------------------------------------------
#
# Usage: tests/scan/run.sh LEVEL NETLIST CHAINFILE
#
# LEVEL is the netlist's top module (ite_slice or ite). At the top level the
# partition's netlist comes from SLICE_NETLIST, and SLICE_CHAINS, if set, adds
# the partition's chains on scan_in[15:0]. Work files go to SCAN_WORK, and
# SCAN_TIMEOUT limits the simulation (1800 s).

set -euo pipefail

if [[ $# -ne 3 ]]; then
  echo "usage: $0 LEVEL NETLIST CHAINFILE" >&2
  exit 2
fi
level=$1
netlist=$(realpath "$2")
chain_file=$(realpath "$3")

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${SCAN_WORK:-$root/build/scan/sim/$level}
models=$root/build/scan/models
library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$work" "$models"

for tool in yosys iverilog vvp; do
  command -v $tool >/dev/null || { echo "SCAN FAIL: $tool not found" >&2; exit 1; }
done
for file in "$netlist" "$chain_file"; do
  [[ -s $file ]] || { echo "SCAN FAIL: $file missing or empty" >&2; exit 1; }
done

# ==============================================================================
# Cell and macro models
# ==============================================================================
# Typical-corner Liberty of every Vt, read by Yosys. The ICG cells come from
# clock_gate_cells.v, and the SRAMs are empty shells since no chain passes
# through them.
if [[ ! -s $models/cells.v ]]; then
  commands=""
  for lib in "$library"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_TT_*; do
    copy=$models/$(basename "${lib%.gz}")
    if [[ $lib == *.gz ]]; then
      zcat "$lib" > "$copy"
    else
      cp "$lib" "$copy"
    fi
    commands+="read_liberty -overwrite -ignore_miss_func $copy; "
  done
  yosys -q -p "$commands delete ICG*; write_verilog -noattr $models/cells.v.tmp"
  mv "$models/cells.v.tmp" "$models/cells.v"
fi
if [[ ! -s $models/macros.v ]]; then
  commands=""
  for lib in "$library"/fakeram*.lib; do
    commands+="read_liberty -lib $lib; "
  done
  yosys -q -p "$commands write_verilog -blackboxes $models/macros.v.tmp"
  mv "$models/macros.v.tmp" "$models/macros.v"
fi

# ==============================================================================
# Chains and ports
# ==============================================================================
# One line a chain: scan_in index, length, and the last stage's inversion,
# which scan_out shows.
chain_list() {
  awk '$1 == "chain" { index_of = $2; length_of[$2] = $4; order[++n] = $2 }
       $1 ~ /^[0-9]+$/ && $1 == index_of { inversion[$1] = $3; count[$1]++ }
       END {
         for (i = 1; i <= n; i++) {
           c = order[i]
           if (count[c] != length_of[c]) { print "SCAN FAIL: chain " c " is short" > "/dev/stderr"; exit 1 }
           print c, length_of[c], inversion[c]
         }
       }' "$1"
}
chain_list "$chain_file" > "$work/chains.txt"

sources=("$models/cells.v" "$models/macros.v" "$here/clock_gate_cells.v")
netlists=("$netlist")
if [[ $level == ite ]]; then
  slice_netlist=${SLICE_NETLIST:-$root/build/ite_slice/results/asap7/ite_slice/base/6_final.v}
  [[ -s $slice_netlist ]] || { echo "SCAN FAIL: partition netlist $slice_netlist missing" >&2; exit 1; }
  sources+=("$slice_netlist")
  netlists+=("$slice_netlist")
  if [[ -n ${SLICE_CHAINS:-} ]]; then
    chain_list "$SLICE_CHAINS" > "$work/slice_chains.txt"
    for host in 0 1 2 3; do
      awk -v base=$((4 * host)) '{ print $1 + base, $2, $3 }' "$work/slice_chains.txt" >> "$work/chains.txt"
    done
  fi
fi
sources+=("$netlist")

# Well taps, fillers and decaps have no logic and no signal pins
: > "$work/physical_cells.v"
defined=$(cat "${sources[@]}" | sed -nE 's/^\s*module\s+\\?([^ (;]+).*/\1/p' | sort -u)
used=$(sed -nE 's/^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?[^ ]+\s*\(.*/\1/p' "${netlists[@]}" | sort -u)
for cell in $(comm -13 <(echo "$defined") <(echo "$used")); do
  case $cell in
    TAPCELL*|FILLER*|DECAP*) echo "module $cell; endmodule" >> "$work/physical_cells.v" ;;
    module|input|output|wire|assign) ;;
    *) echo "SCAN FAIL: no model for cell $cell" >&2; exit 1 ;;
  esac
done
sources+=("$work/physical_cells.v")

header=$(awk -v top="$level" '$1 == "module" && $2 ~ "^" top "([ (,].*)?$" { found = 1 }
                               found && /;/ && !/^module/ { print } found && /endmodule/ { exit }' "$netlist" \
         | grep -E '^\s*(input|output)' || true)
width=$(grep -E 'output\s+\[[0-9]+:0\]\s+scan_out' <<< "$header" | sed -E 's/.*\[([0-9]+):0\].*/\1/')
if [[ -z $width ]]; then
  echo "SCAN FAIL: no scan_out bus on module $level in $netlist" >&2
  exit 1
fi
defines=(-DDUT="$level" -DSCAN_WIDTH=$((width + 1)))
if grep -qE 'input\s+clk_reg\s*;' <<< "$header"; then
  defines+=(-DCLOCK_REG)
fi

# ==============================================================================
# Simulation
# ==============================================================================
iverilog -g2012 -o "$work/scan_shift" -s scan_shift_tb "${defines[@]}" \
  "${sources[@]}" "$here/scan_shift_tb.sv" 2> "$work/compile.log" || {
  head -20 "$work/compile.log" >&2
  echo "SCAN FAIL: compile" >&2
  exit 1
}
timeout "${SCAN_TIMEOUT:-1800}" vvp -n "$work/scan_shift" +chains="$work/chains.txt" | tee "$work/simulation.log" || {
  echo "SCAN FAIL: simulation stopped" >&2
  exit 1
}
grep -q '^SCAN PASS' "$work/simulation.log"

#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh : four-state control output check of ite under Icarus
# ----------------------------------------------------------------------------
# The RTL is read by Yosys, as for synthesis, and written as plain Verilog
# before Icarus runs it, because Icarus does not parse every construct of
# the RTL. Only processes are lowered, so unknown values still propagate.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/xcheck
mkdir -p "$out"
cd "$root"

rtl="rtl/ite_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/ite_pkg.sv$' | tr '\n' ' ')"
netlist=${XCHECK_NETLIST:-$out/ite_rtl.v}

# RTL to plain Verilog
if [ -z "${XCHECK_NETLIST:-}" ]; then
  if ! yosys -q -l "$out/yosys.log" -p "
      read_verilog -lib tests/xcheck/ICGx1_ASAP7_75t_R.v
      read_verilog -sv -lib tb/models/fakeram7_64x256.sv tb/models/fakeram7_64x28.sv tb/models/fakeram_256x128.sv
      read_slang $rtl --top ite
      hierarchy -top ite
      proc
      bwmuxmap
      opt_clean
      write_verilog -noattr $netlist" > /dev/null 2>&1; then
    tail -n 20 "$out/yosys.log"
    echo "XCHECK FAIL: yosys"
    exit 1
  fi
fi

# Icarus
if ! iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb \
     "$netlist" tb/models/*.sv tests/xcheck/ICGx1_ASAP7_75t_R.v tb/xcheck_tb.sv > "$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  echo "XCHECK FAIL: iverilog"
  exit 1
fi

# From an unknown start state, and from a register side that powers up
# with a CONTROL write pending
result=0
for start in unknown powerup; do
  echo "== start $start"
  timeout 600 vvp -n "$out/xcheck.vvp" +start=$start > "$out/run_$start.log" 2>&1
  status=$?
  grep -v '\$finish called' "$out/run_$start.log"
  if [ $status -ne 0 ] || ! grep -q "^XCHECK PASS" "$out/run_$start.log"; then
    echo "XCHECK FAIL: start $start, simulation exit $status"
    result=1
  fi
done
exit $result

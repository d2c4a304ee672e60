#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : build and run the lock table unit testbench
# ----------------------------------------------------------------------------
cd "$(dirname "$0")/../.." || exit 1
mkdir -p build/lock
verilator --binary --timing --assert -j 4 --timescale 1ns/1ps --top-module lock_table_tb \
  -Mdir build/lock/obj -o lock_table_tb \
  rtl/ite_pkg.sv rtl/lock_table.sv tests/lock_table/lock_table_tb.sv > build/lock/build.log 2>&1 \
  || { tail -30 build/lock/build.log; exit 1; }
exec build/lock/obj/lock_table_tb "$@"

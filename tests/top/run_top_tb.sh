#!/bin/sh
# ----------------------------------------------------------------------------
# run_top_tb.sh : build and run the top-level unit testbench
# ----------------------------------------------------------------------------
set -e
cd "$(dirname "$0")/../.."
build=${BUILD:-build/top}
rtl=${RTL:-rtl}
mkdir -p $build

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module ite_top_tb -Mdir $build/obj --timescale 1ns/1ps \
  $rtl/ite_pkg.sv tests/top/top_test_pkg.sv \
  $rtl/reset_sync.sv $rtl/sync_cell.sv $rtl/sram_tag_64x28.sv $rtl/sram_node_64x256.sv \
  $rtl/chain_stage.sv $rtl/small_fifo.sv $rtl/mem_chain.sv $rtl/crypto_arbiter.sv \
  $rtl/reg_port.sv $rtl/root_node.sv $rtl/node_cache.sv $rtl/counter_add.sv $rtl/shared_walker.sv \
  $rtl/lock_table.sv $rtl/gf_multiply.sv $rtl/mac_unit.sv $rtl/ite.sv \
  tb/models/fakeram7_64x28.sv tb/models/fakeram7_64x256.sv \
  tests/top/ite_slice.sv tests/top/ite_top_tb.sv > $build/build.log 2>&1 || { tail -40 $build/build.log; exit 1; }

for seed in ${SEEDS:-1}; do
  $build/obj/Vite_top_tb +verilator+quiet +seed=$seed > $build/run_$seed.log 2>&1 || true
  echo "seed $seed: $(grep 'passed,' $build/run_$seed.log || echo 'no result')"
done

# counter adder alone
verilator --binary -Wno-fatal --top-module counter_add_tb -Mdir $build/adder_obj \
  $rtl/ite_pkg.sv $rtl/counter_add.sv tests/top/counter_add_tb.sv > $build/adder_build.log 2>&1 \
  || { tail -20 $build/adder_build.log; exit 1; }
$build/adder_obj/Vcounter_add_tb +verilator+quiet > $build/adder_run.log 2>&1 || true
echo "counter_add: $(tail -1 $build/adder_run.log)"

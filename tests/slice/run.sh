#!/bin/sh
# Build and run the slice unit testbench
cd "$(dirname "$0")/../.." || exit 1
mkdir -p build/slice
verilator --binary --timing --quiet -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module ite_slice_tb \
  -Mdir build/slice/obj -o ite_slice_tb \
  rtl/ite_pkg.sv rtl/clock_gate.sv rtl/reset_sync.sv rtl/sram_tag_64x28.sv rtl/sram_line_256x128.sv \
  rtl/gf_multiply.sv rtl/mac_unit.sv rtl/small_fifo.sv rtl/skid_buffer.sv rtl/slice_write_back_buffer.sv \
  rtl/slice_cache.sv rtl/slice_merge.sv rtl/slice_request_buffer.sv rtl/slice_walker.sv rtl/ite_slice.sv \
  tb/models/fakeram7_64x28.sv tb/models/fakeram_256x128.sv tests/slice/ICGx1_ASAP7_75t_R.sv \
  tests/slice/ite_slice_tb.sv > build/slice/build.log 2>&1 || { tail -30 build/slice/build.log; exit 1; }
exec build/slice/obj/ite_slice_tb "$@"

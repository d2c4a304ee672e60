{
  "top": "ite_slice",
  "files": [
    "rtl/ite_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/gf_multiply.sv",
    "rtl/ite_slice.sv",
    "rtl/mac_unit.sv",
    "rtl/reset_sync.sv",
    "rtl/skid_buffer.sv",
    "rtl/slice_cache.sv",
    "rtl/slice_merge.sv",
    "rtl/slice_request_buffer.sv",
    "rtl/slice_walker.sv",
    "rtl/slice_write_back_buffer.sv",
    "rtl/small_fifo.sv",
    "rtl/sram_line_256x128.sv",
    "rtl/sram_tag_64x28.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ite_tb",
    "files": [
      "rtl/chain_stage.sv",
      "rtl/counter_add.sv",
      "rtl/crypto_arbiter.sv",
      "rtl/ite.sv",
      "rtl/lock_table.sv",
      "rtl/mem_chain.sv",
      "rtl/node_cache.sv",
      "rtl/reg_port.sv",
      "rtl/root_node.sv",
      "rtl/shared_walker.sv",
      "rtl/sram_node_64x256.sv",
      "rtl/sync_cell.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeram7_64x28.sv",
      "tb/models/fakeram_256x128.sv",
      "model/ite_model_pkg.sv",
      "tb/bench_pkg.sv",
      "tb/crypto_model.sv",
      "tb/dram_model.sv",
      "tb/host_agent.sv",
      "tb/reg_agent.sv",
      "tb/ite_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=basic +seed=2",
      "+test=basic +seed=11",
      "+test=review +seed=3",
      "+test=faults +seed=5",
      "+test=stress +seed=6",
      "+test=stress +seed=9 +requests=80",
      "+test=resets +seed=7",
      "+test=resets +seed=10",
      "+test=crossing +seed=8",
      "+test=evictions +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ite_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ite_slice/config.mk",
    "sdc": [
      "constraints/ite_slice.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "ite",
  "files": [
    "rtl/ite_pkg.sv",
    "rtl/chain_stage.sv",
    "rtl/clock_gate.sv",
    "rtl/counter_add.sv",
    "rtl/crypto_arbiter.sv",
    "rtl/gf_multiply.sv",
    "rtl/ite.sv",
    "rtl/ite_slice.sv",
    "rtl/lock_table.sv",
    "rtl/mac_unit.sv",
    "rtl/mem_chain.sv",
    "rtl/node_cache.sv",
    "rtl/reg_port.sv",
    "rtl/reset_sync.sv",
    "rtl/root_node.sv",
    "rtl/shared_walker.sv",
    "rtl/skid_buffer.sv",
    "rtl/slice_cache.sv",
    "rtl/slice_merge.sv",
    "rtl/slice_request_buffer.sv",
    "rtl/slice_walker.sv",
    "rtl/slice_write_back_buffer.sv",
    "rtl/small_fifo.sv",
    "rtl/sram_line_256x128.sv",
    "rtl/sram_node_64x256.sv",
    "rtl/sram_tag_64x28.sv",
    "rtl/sync_cell.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ite_tb",
    "files": [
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
    "fakeram7_64x256",
    "fakeram7_64x28",
    "fakeram_256x128",
    "ite_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ite/config.mk",
    "sdc": [
      "constraints/ite.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

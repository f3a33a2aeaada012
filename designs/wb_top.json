{
  "top": "wb_top",
  "files": [
    "rtl/wb_pkg.sv",
    "rtl/wb_alloc.sv",
    "rtl/wb_banks.sv",
    "rtl/wb_clock_gate.sv",
    "rtl/wb_drain.sv",
    "rtl/wb_fill.sv",
    "rtl/wb_heat.sv",
    "rtl/wb_index.sv",
    "rtl/wb_ingress.sv",
    "rtl/wb_issue.sv",
    "rtl/wb_port_queue.sv",
    "rtl/wb_pu_ctrl.sv",
    "rtl/wb_record.sv",
    "rtl/wb_regfile_128x64.sv",
    "rtl/wb_regs.sv",
    "rtl/wb_reset_sync.sv",
    "rtl/wb_ring.sv",
    "rtl/wb_ring_node.sv",
    "rtl/wb_skid.sv",
    "rtl/wb_slice.sv",
    "rtl/wb_slots.sv",
    "rtl/wb_sram_256x128.sv",
    "rtl/wb_sram_256x64.sv",
    "rtl/wb_sram_64x256.sv",
    "rtl/wb_sync.sv",
    "rtl/wb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "spec": "doc/plan.rst",
  "model": "model/wb_model.sv",
  "platform": "asap7",
  "goal": {
    "figure": "bench_store_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "bench": {
    "top": "wb_tb",
    "files": [
      "model/wb_model.sv",
      "tb/wb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +verilator+quiet",
      "+test=random +seed=2 +window=2048 +verilator+quiet",
      "+test=one_slice +seed=3 +verilator+quiet",
      "+test=full_set +seed=4 +verilator+quiet",
      "+test=flush +seed=5 +verilator+quiet",
      "+test=backpressure +seed=6 +verilator+quiet",
      "+test=core_reset +seed=7 +verilator+quiet",
      "+test=both_resets +seed=9 +verilator+rand+reset+2 +verilator+seed+9 +verilator+quiet",
      "+test=ring +seed=10 +then=ring_reset +then_seed=8 +verilator+quiet",
      "+test=rewrite +seed=11 +verilator+quiet",
      "+test=close +seed=12 +verilator+quiet",
      "+test=two_streams +seed=13"
    ]
  },
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "wb_slice"
  ],
  "flow": {
    "config": "flow/wb_top/config.mk",
    "sdc": [
      "flow/sdc/wb_top_func.sdc"
    ]
  }
}
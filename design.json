{
  "top": "gtt",
  "files": [
    "rtl/gtt_pkg.sv",
    "rtl/gtt.sv",
    "rtl/gtt_arbiter.sv",
    "rtl/gtt_bank.sv",
    "rtl/gtt_bist.sv",
    "rtl/gtt_client.sv",
    "rtl/gtt_clock_gate.sv",
    "rtl/gtt_detile.sv",
    "rtl/gtt_missq.sv",
    "rtl/gtt_regfile.sv",
    "rtl/gtt_regs.sv",
    "rtl/gtt_reset_sync.sv",
    "rtl/gtt_ring_node.sv",
    "rtl/gtt_sram.sv",
    "rtl/gtt_sync.sv",
    "rtl/gtt_walker.sv",
    "rtl/gtt_walker_dir.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
  "bench": {
    "top": "gtt_tb",
    "files": [
      "tb/gtt_ref_model.sv",
      "tb/gtt_tb_axi_memory.sv",
      "tb/gtt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=flush",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=fences",
      "+test=faults",
      "+test=ring",
      "+test=bist",
      "+test=idle",
      "+test=display",
      "+test=miss_stress"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/gtt_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gtt_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grant_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
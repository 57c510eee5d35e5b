{
  "top": "fsr_top",
  "files": [
    "rtl/fsr_pkg.sv",
    "rtl/fsr_clock_gate.sv",
    "rtl/fsr_node_ram.sv",
    "rtl/fsr_table_ram.sv",
    "rtl/fsr_buffer_bank.sv",
    "rtl/fsr_buffer_control.sv",
    "rtl/fsr_append.sv",
    "rtl/fsr_dispatch_pick.sv",
    "rtl/fsr_dispatch_lane.sv",
    "rtl/fsr_dispatch.sv",
    "rtl/fsr_wave_queue.sv",
    "rtl/fsr_writeback.sv",
    "rtl/fsr_slice.sv",
    "rtl/fsr_reset_sync.sv",
    "rtl/fsr_reset_control.sv",
    "rtl/fsr_splitter.sv",
    "rtl/fsr_quad_fifo.sv",
    "rtl/fsr_axi_slave.sv",
    "rtl/fsr_axi_registers.sv",
    "rtl/fsr_counters.sv",
    "rtl/fsr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fsr_tb",
    "files": [
      "tb/fsr_ref_model.sv",
      "tb/fsr_tb_stimulus.sv",
      "tb/fsr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=hazard",
      "+test=capacity",
      "+test=handoff",
      "+test=empty",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=axi,history",
      "+test=writeback"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/fsr_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fsr_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/fsr_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fragments_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

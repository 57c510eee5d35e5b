{
  "top": "fsr_top",
  "files": [
    "build/metal/src/rtl/fsr_pkg.sv",
    "build/metal/src/rtl/fsr_clock_gate.sv",
    "build/metal/src/rtl/fsr_node_ram.sv",
    "build/metal/src/rtl/fsr_table_ram.sv",
    "build/metal/src/rtl/fsr_buffer_bank.sv",
    "build/metal/src/rtl/fsr_buffer_control.sv",
    "build/metal/src/rtl/fsr_append.sv",
    "build/metal/src/rtl/fsr_dispatch_pick.sv",
    "build/metal/src/rtl/fsr_dispatch_lane.sv",
    "build/metal/src/rtl/fsr_dispatch.sv",
    "build/metal/src/rtl/fsr_wave_queue.sv",
    "build/metal/src/rtl/fsr_writeback.sv",
    "build/metal/src/rtl/fsr_slice.sv",
    "build/metal/src/rtl/fsr_reset_sync.sv",
    "build/metal/src/rtl/fsr_reset_control.sv",
    "build/metal/src/rtl/fsr_splitter.sv",
    "build/metal/src/rtl/fsr_quad_fifo.sv",
    "build/metal/src/rtl/fsr_axi_slave.sv",
    "build/metal/src/rtl/fsr_axi_registers.sv",
    "build/metal/src/rtl/fsr_counters.sv",
    "build/metal/src/rtl/fsr_top.sv"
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
      "build/metal/src/tb/fsr_ref_model.sv",
      "build/metal/src/tb/fsr_tb_stimulus.sv",
      "build/metal/src/tb/fsr_tb.sv"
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
  "model": "build/metal/src/tb/fsr_ref_model.sv",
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

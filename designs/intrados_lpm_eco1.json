{
  "top": "intrados_lpm",
  "files": [
    "build/intrados_lpm_eco1/src/rtl/common/lpm_pkg.sv",
    "build/intrados_lpm_eco1/src/rtl/common/lpm_clock_gate.sv",
    "build/intrados_lpm_eco1/src/rtl/common/lpm_clock_mux.sv",
    "build/intrados_lpm_eco1/src/rtl/common/lpm_reset_sync.sv",
    "build/intrados_lpm_eco1/src/rtl/common/lpm_sram_dp256x32.sv",
    "build/intrados_lpm_eco1/src/rtl/common/lpm_sram_sp256x64.sv",
    "build/intrados_lpm_eco1/src/rtl/common/lpm_sync.sv",
    "build/intrados_lpm_eco1/src/rtl/channel/chan_ctrl.sv",
    "build/intrados_lpm_eco1/src/rtl/channel/child_index.sv",
    "build/intrados_lpm_eco1/src/rtl/channel/ecc_check.sv",
    "build/intrados_lpm_eco1/src/rtl/channel/first_one.sv",
    "build/intrados_lpm_eco1/src/rtl/channel/issue.sv",
    "build/intrados_lpm_eco1/src/rtl/channel/lpm_async_fifo.sv",
    "build/intrados_lpm_eco1/src/rtl/channel/lpm_channel.sv",
    "build/intrados_lpm_eco1/src/rtl/channel/mc_if.sv",
    "build/intrados_lpm_eco1/src/rtl/channel/rr_picker.sv",
    "build/intrados_lpm_eco1/src/rtl/channel/thread_alloc.sv",
    "build/intrados_lpm_eco1/src/rtl/channel/walk_pipe.sv",
    "build/intrados_lpm_eco1/src/rtl/top/clock_reset_ctrl.sv",
    "build/intrados_lpm_eco1/src/rtl/top/dispatch.sv",
    "build/intrados_lpm_eco1/src/rtl/top/intrados_lpm.sv",
    "build/intrados_lpm_eco1/src/rtl/top/req_in.sv",
    "build/intrados_lpm_eco1/src/rtl/top/ring_node.sv",
    "build/intrados_lpm_eco1/src/rtl/top/rsp_merge.sv",
    "build/intrados_lpm_eco1/src/rtl/top/top_walk.sv",
    "build/intrados_lpm_eco1/src/rtl/top/write_buf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.143,
      "target_ns": 7.143
    },
    {
      "port": "mclk0",
      "period_ns": 7.143,
      "target_ns": 7.143
    },
    {
      "port": "mclk1",
      "period_ns": 7.143,
      "target_ns": 7.143
    },
    {
      "port": "mclk2",
      "period_ns": 7.143,
      "target_ns": 7.143
    },
    {
      "port": "mclk3",
      "period_ns": 7.143,
      "target_ns": 7.143
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "clk_scan",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lpm_tb",
    "files": [
      "build/intrados_lpm_eco1/src/tb/lpm_ref_pkg.sv",
      "build/intrados_lpm_eco1/src/tb/lpm_tb_pkg.sv",
      "build/intrados_lpm_eco1/src/tb/lpm_mc_model.sv",
      "build/intrados_lpm_eco1/src/tb/lpm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stop_storm",
      "+test=stop_storm +seed=2",
      "+test=resets",
      "+test=findings",
      "+test=mute",
      "+test=write_order",
      "+test=ecc",
      "+test=backpressure",
      "+test=ring_idle",
      "+test=threads",
      "+test=model_cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/intrados_lpm_eco1/src/tb/lpm_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "lpm_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/intrados_lpm.mk",
    "sdc": [
      "constraints/intrados_lpm.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

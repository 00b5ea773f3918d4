{
  "top": "lpm_channel",
  "files": [
    "rtl/common/lpm_pkg.sv",
    "rtl/common/lpm_clock_gate.sv",
    "rtl/common/lpm_clock_mux.sv",
    "rtl/common/lpm_reset_sync.sv",
    "rtl/common/lpm_sram_dp256x32.sv",
    "rtl/common/lpm_sram_sp256x64.sv",
    "rtl/common/lpm_sync.sv",
    "rtl/channel/chan_ctrl.sv",
    "rtl/channel/child_index.sv",
    "rtl/channel/ecc_check.sv",
    "rtl/channel/first_one.sv",
    "rtl/channel/issue.sv",
    "rtl/channel/lpm_async_fifo.sv",
    "rtl/channel/lpm_channel.sv",
    "rtl/channel/mc_if.sv",
    "rtl/channel/rr_picker.sv",
    "rtl/channel/thread_alloc.sv",
    "rtl/channel/walk_pipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.143,
      "target_ns": 7.143
    },
    {
      "port": "mclk",
      "period_ns": 7.143,
      "target_ns": 7.143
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
      "rtl/top/clock_reset_ctrl.sv",
      "rtl/top/dispatch.sv",
      "rtl/top/intrados_lpm.sv",
      "rtl/top/req_in.sv",
      "rtl/top/ring_node.sv",
      "rtl/top/rsp_merge.sv",
      "rtl/top/top_walk.sv",
      "rtl/top/write_buf.sv",
      "tb/lpm_ref_pkg.sv",
      "tb/lpm_tb_pkg.sv",
      "tb/lpm_mc_model.sv",
      "tb/lpm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_channel0",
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
  "model": "tb/lpm_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lpm_channel.mk",
    "sdc": [
      "constraints/lpm_channel.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
{
  "top": "feshie_scl",
  "files": [
    "rtl/scl_pkg.sv",
    "rtl/scl_clock_gate.sv",
    "rtl/scl_sram_256x64.sv",
    "rtl/scl_sram_64x256.sv",
    "rtl/scl_filter.sv",
    "rtl/scl_line_buffer.sv",
    "rtl/scl_coef_store.sv",
    "rtl/scl_window.sv",
    "rtl/scl_lane.sv",
    "rtl/scl_sync.sv",
    "rtl/scl_reset_sync.sv",
    "rtl/scl_regs.sv",
    "rtl/scl_cfg_cdc.sv",
    "rtl/scl_late_pick.sv",
    "rtl/scl_input_stage.sv",
    "rtl/scl_row_seq.sv",
    "rtl/scl_hrule.sv",
    "rtl/scl_lookahead.sv",
    "rtl/scl_hctrl.sv",
    "rtl/scl_sheet_bus.sv",
    "rtl/scl_packer.sv",
    "rtl/scl_skid.sv",
    "rtl/scl_raw_pass.sv",
    "rtl/feshie_scl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "isp_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "isp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "feshie_scl_tb",
    "files": [
      "tb/feshie_scl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=unit,height1,one_row",
      "+test=up4,chain_ends",
      "+test=down4,chain_ends_stall",
      "+test=down1p3,tail_stall_sizes",
      "+test=frac,frame_change_stall",
      "+test=unequal,frame_change",
      "+test=gap,frame_time,stream_latency",
      "+test=resets,reset_commit,reset_set",
      "+test=commit,commit_near_sof,chain_sweep",
      "+test=wide,tall",
      "+test=flags,sof_in_frame,bank_change,command_in_frame,tail_stall",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/scl_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "scl_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/feshie_scl/config.mk",
    "sdc": [
      "flow/constraints/feshie_scl.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_overhead_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/plan.rst",
      "doc/interface.rst"
    ]
  }
}

{
  "top": "bitplane_formatter",
  "files": [
    "rtl/bit_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x16.sv",
    "rtl/sram_512x32.sv",
    "rtl/pixel_fifo.sv",
    "rtl/degamma.sv",
    "rtl/dither.sv",
    "rtl/corner_turn.sv",
    "rtl/bank_arbiter.sv",
    "rtl/memory_port.sv",
    "rtl/load_formatter.sv",
    "rtl/reset_scheduler.sv",
    "rtl/sequencer.sv",
    "rtl/register_file.sv",
    "rtl/bitplane_formatter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fclk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "lclk",
      "period_ns": 17.02,
      "target_ns": 17.02
    },
    {
      "port": "pclk",
      "period_ns": 15.384,
      "target_ns": 15.384
    },
    {
      "port": "rclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "tclk",
      "period_ns": null,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pix_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bitplane_formatter_tb",
    "files": [
      "tb/bitplane_model.sv",
      "tb/frame_record.sv",
      "tb/frame_memory.sv",
      "tb/video_source.sv",
      "tb/register_host.sv",
      "tb/bitplane_formatter_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=capture",
      "+test=registers",
      "+test=core_reset",
      "+test=pixel_reset",
      "+test=register_reset",
      "+test=reset_length",
      "+test=reset_length +seed=2",
      "+test=write_stall",
      "+test=markers",
      "+test=sequencer",
      "+test=scheduler"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/bitplane_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bitplane_formatter_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_plane_lclk_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "demura",
  "files": [
    "rtl/demura_pkg.sv",
    "rtl/dm_sync.sv",
    "rtl/dm_reset_sync.sv",
    "rtl/dm_clock_gate.sv",
    "rtl/dm_sram_512x32.sv",
    "rtl/dm_sram_512x16.sv",
    "rtl/dm_bank.sv",
    "rtl/dm_loader.sv",
    "rtl/dm_regfile.sv",
    "rtl/dm_cfg_cdc.sv",
    "rtl/dm_csa_tree.sv",
    "build/fix_src/rtl/dm_timing.sv",
    "rtl/dm_vstage.sv",
    "rtl/dm_window.sv",
    "rtl/dm_harray.sv",
    "rtl/dm_gray.sv",
    "rtl/dm_apply.sv",
    "rtl/dm_interp.sv",
    "rtl/demura.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "apb_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "demura_tb",
    "files": [
      "build/fix_src/tb/demura_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=model",
      "+test=vblank_load",
      "+test=late_row",
      "+test=clk_reset",
      "+test=knot_first",
      "+test=apb_reset",
      "+test=commit_no_vsync",
      "+test=late_start",
      "+test=narrow_frame",
      "+test=resets",
      "+test=apb_regs"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/demura_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/demura_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

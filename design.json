{
  "top": "jadraque_hmg",
  "files": [
    "rtl/hmg_pkg.sv",
    "rtl/hmg_align.sv",
    "rtl/hmg_bist_seq.sv",
    "rtl/hmg_clamp.sv",
    "rtl/hmg_clock_gate.sv",
    "rtl/hmg_command.sv",
    "rtl/hmg_delay.sv",
    "rtl/hmg_divide.sv",
    "rtl/hmg_flag_delay.sv",
    "rtl/hmg_hole_fill.sv",
    "rtl/hmg_march.sv",
    "rtl/hmg_mean_above.sv",
    "rtl/hmg_merge.sv",
    "rtl/hmg_out_fifo.sv",
    "rtl/hmg_pixel_test.sv",
    "rtl/hmg_poly.sv",
    "rtl/hmg_power.sv",
    "rtl/hmg_regfile.sv",
    "rtl/hmg_reset_sync.sv",
    "rtl/hmg_row_store.sv",
    "rtl/hmg_shadow.sv",
    "rtl/hmg_sram48.sv",
    "rtl/hmg_sram64.sv",
    "rtl/hmg_strip.sv",
    "rtl/hmg_sync2.sv",
    "rtl/hmg_tap_fifo.sv",
    "rtl/hmg_window.sv",
    "rtl/jadraque_hmg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 14.284,
      "target_ns": 14.284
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
    "top": "jadraque_hmg_tb",
    "files": [
      "model/hmg_model_pkg.sv",
      "tb/jadraque_hmg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=skew",
      "+test=edges",
      "+test=resets",
      "+test=config",
      "+test=flush",
      "+test=power",
      "+test=bist",
      "+test=sram_fault",
      "+test=registers",
      "+test=reset_sweep"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/hmg_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "hmg_strip"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/jadraque_hmg.tcl",
    "sdc": [
      "constraints/jadraque_hmg/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpix_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "jojoba_dsc",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clamp_and.sv",
    "rtl/clamp_or.sv",
    "rtl/sram_512x64.sv",
    "rtl/ingest.sv",
    "rtl/write_buffer.sv",
    "rtl/sector_store.sv",
    "rtl/vcoord.sv",
    "rtl/hcoord.sv",
    "rtl/coord_skid.sv",
    "rtl/issue.sv",
    "rtl/window.sv",
    "rtl/lane.sv",
    "rtl/group_assemble.sv",
    "rtl/out_fifo.sv",
    "rtl/pixel_writer.sv",
    "rtl/imaging_core.sv",
    "rtl/ring_node.sv",
    "rtl/reg_file.sv",
    "rtl/power_seq.sv",
    "rtl/cs_clamps.sv",
    "rtl/cscan_out.sv",
    "rtl/sram_64x64.sv",
    "rtl/cscan_samples.sv",
    "rtl/cscan_regs.sv",
    "rtl/cscan_gate.sv",
    "rtl/cscan_table.sv",
    "rtl/cscan_law_end.sv",
    "rtl/cscan_lines.sv",
    "rtl/cscan_stream.sv",
    "rtl/cscan.sv",
    "rtl/jojoba_dsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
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
      "sync": true
    },
    {
      "port": "cs_pwr_good",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "jojoba_dsc_tb",
    "files": [
      "model/jojoba_model.sv",
      "tb/jojoba_stimulus.sv",
      "tb/axis_checker.sv",
      "tb/jojoba_dsc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=apex_top",
      "+test=backpressure",
      "+test=resets",
      "+test=regmap",
      "+test=isolate",
      "+test=malformed",
      "+test=short_steps",
      "+test=depth",
      "+test=dr01",
      "+test=test_mode",
      "+test=short_laws,waiting_sector"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/jojoba_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "cscan"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/jojoba_dsc/config.mk",
    "sdc": [
      "constraints/jojoba_dsc.sdc"
    ]
  },
  "goal": {
    "figure": "image_cycles_at_8_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

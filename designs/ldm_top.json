{
  "top": "ldm_top",
  "files": [
    "rtl/ldm_pkg.sv",
    "rtl/ldm_clock_gate.sv",
    "rtl/ldm_sram_2048x64.sv",
    "rtl/ldm_cell_input.sv",
    "rtl/ldm_cell_buffer.sv",
    "rtl/ldm_distance_unit.sv",
    "rtl/ldm_distance_engine.sv",
    "rtl/ldm_distance_minima.sv",
    "rtl/ldm_llr_weight.sv",
    "rtl/ldm_core_demapper.sv",
    "rtl/ldm_cancel.sv",
    "rtl/ldm_enh_demapper.sv",
    "rtl/ldm_llr_packer.sv",
    "rtl/ldm_tuple_input.sv",
    "rtl/ldm_channel_config.sv",
    "rtl/ldm_channel.sv",
    "rtl/ldm_sync.sv",
    "rtl/ldm_reset_sync.sv",
    "rtl/ldm_sram_256x32.sv",
    "rtl/ldm_ahb_regs.sv",
    "rtl/ldm_config_bridge.sv",
    "rtl/ldm_reorder.sv",
    "rtl/ldm_llr_merge.sv",
    "rtl/ldm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.574,
      "target_ns": 11.574
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ldm_top_tb",
    "files": [
      "tb/ldm_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=modulations",
      "+test=apply",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=first_access",
      "+test=stall",
      "+test=fill",
      "+test=errors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ldm_model.py",
  "macros": [
    "ldm_channel",
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ldm_top/config.mk",
    "sdc": [
      "constraints/ldm_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cell_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Conflict Resolution by Matrix Reordering for DVB-S2, -T2, -C2 LDPC Decoders"
    ]
  }
}

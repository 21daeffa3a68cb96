{
  "top": "ldm_channel",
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
    "rtl/ldm_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.574,
      "target_ns": 11.574
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ldm_channel_tb",
    "files": [
      "tb/ldm_channel_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/channel"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=pairs",
      "+test=apply",
      "+test=stall",
      "+test=full",
      "+test=reset",
      "+test=marks",
      "+test=fine"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ldm_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ldm_channel/config.mk",
    "sdc": [
      "constraints/ldm_channel.func.sdc"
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

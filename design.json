{
  "top": "mutarex_ssp",
  "files": [
    "rtl/ssp_release_pkg.sv",
    "rtl/ssp_clock_gate.sv",
    "rtl/ssp_clock_mux.sv",
    "rtl/ssp_sync.sv",
    "rtl/ssp_reset_sync.sv",
    "rtl/ssp_crc32.sv",
    "rtl/ssp_sram.sv",
    "rtl/ssp_mbist_collar.sv",
    "rtl/ssp_chunk_writer.sv",
    "rtl/ssp_chunk_buffer.sv",
    "rtl/ssp_packetizer.sv",
    "rtl/ssp_rate_model.sv",
    "rtl/ssp_reencoder.sv",
    "rtl/ssp_parser.sv",
    "rtl/ssp_reg_port.sv",
    "rtl/ssp_metal_revision.sv",
    "rtl/ssp_regs.sv",
    "rtl/ssp_mbist.sv",
    "rtl/mutarex_ssp.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.299,
      "target_ns": 7.299
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mutarex_ssp_tb",
    "files": [
      "model/ssp_model.sv",
      "tb/ssp_bench_pkg.sv",
      "tb/ssp_link_model.sv",
      "tb/mutarex_ssp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=one_display",
      "+test=idle",
      "+test=backpressure +seed=1",
      "+test=errors",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=registers",
      "+test=mbist",
      "+test=limits",
      "+test=extra_words"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ssp_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mutarex_ssp/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_input_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "rda_ctb",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/event_counter.sv",
    "rtl/link_aligner.sv",
    "rtl/deskew_fifo.sv",
    "rtl/chip_deskew.sv",
    "rtl/header_decoder.sv",
    "rtl/chip_packer.sv",
    "rtl/chip_receiver.sv",
    "rtl/sram_bank.sv",
    "rtl/bank_reader.sv",
    "rtl/axil_regfile.sv",
    "rtl/core_config.sv",
    "rtl/rda_ctb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "reg_clk",
      "period_ns": 14.28,
      "target_ns": 14.28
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
    "top": "rda_ctb_tb",
    "files": [
      "tb/rda_ctb_tb_pkg.sv",
      "tb/rda_ctb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=link_errors",
      "+test=skew",
      "+test=chips",
      "+test=enables",
      "+test=backpressure",
      "+test=stalls",
      "+test=windows",
      "+test=axi",
      "+test=resets",
      "+test=lock",
      "+test=saturation"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/reference_model.svh",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "sru",
  "files": [
    "rtl/sru_ecc_pkg.sv",
    "rtl/sru.sv",
    "rtl/sru_bank.sv",
    "rtl/sru_bist.sv",
    "rtl/sru_bist_collar.sv",
    "rtl/sru_clock_gate.sv",
    "rtl/sru_clocks.sv",
    "rtl/sru_corrector.sv",
    "rtl/sru_corrector_pool.sv",
    "rtl/sru_counters.sv",
    "rtl/sru_encoder.sv",
    "rtl/sru_encoder_slice.sv",
    "rtl/sru_entry_strip.sv",
    "rtl/sru_fault_log.sv",
    "rtl/sru_init.sv",
    "rtl/sru_partial_syndrome.sv",
    "rtl/sru_pattern_apply.sv",
    "rtl/sru_regs.sv",
    "rtl/sru_remap.sv",
    "rtl/sru_req_port.sv",
    "rtl/sru_reset_sync.sv",
    "rtl/sru_rsp_queue.sv",
    "rtl/sru_scrub.sv",
    "rtl/sru_sram_256x32.sv",
    "rtl/sru_sram_512x64.sv",
    "rtl/sru_strip.sv",
    "rtl/sru_sync.sv",
    "rtl/sru_syndrome.sv",
    "rtl/sru_tap.sv",
    "rtl/sru_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "por_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_core_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sru_tb",
    "files": [
      "tb/sru_tb_pkg.sv",
      "tb/sru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=bist +sram_fault=20 +sram_fault_word=77",
      "+test=errors",
      "+test=remap",
      "+test=column",
      "+test=scrub",
      "+test=backpressure",
      "+test=resets",
      "+test=tap",
      "+test=collisions",
      "+test=ordering"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sru_model/block.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sru/settings.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

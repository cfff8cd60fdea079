{
  "top": "xde",
  "files": [
    "rtl/xde_pkg.sv",
    "rtl/xde_sbox.sv",
    "rtl/xde_key_step.sv",
    "rtl/xde_aes_round.sv",
    "rtl/xde_mac.sv",
    "rtl/xde_ctr.sv",
    "rtl/xde_sync.sv",
    "rtl/xde_reset_sync.sv",
    "rtl/xde_clock_gate.sv",
    "rtl/xde_scan_ctrl.sv",
    "rtl/xde_sram_256x64.sv",
    "rtl/xde_sram_64x64.sv",
    "rtl/xde_regs.sv",
    "rtl/xde_ring_node.sv",
    "rtl/xde_key.sv",
    "rtl/xde_tag_cache.sv",
    "rtl/xde_fetch.sv",
    "rtl/xde_pt_buffer.sv",
    "rtl/xde.sv"
  ],
  "inc": [],
  "defines": [
    "XDE_TAG_WAYS=3"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xde_tb",
    "files": [
      "tb/xde_tb_pkg.sv",
      "tb/xde_flash_model.sv",
      "tb/xde_ring_master.sv",
      "tb/xde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=errors",
      "+test=stalls",
      "+test=prefetch",
      "+test=ring",
      "+test=commit",
      "+test=key",
      "+test=alarm",
      "+test=resets",
      "+test=scan",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xde_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/xde_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

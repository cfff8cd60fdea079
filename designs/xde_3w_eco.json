{
  "top": "xde",
  "files": [
    "build/xde_3w_eco/src/rtl/xde_pkg.sv",
    "build/xde_3w_eco/src/rtl/xde_sbox.sv",
    "build/xde_3w_eco/src/rtl/xde_key_step.sv",
    "build/xde_3w_eco/src/rtl/xde_aes_round.sv",
    "build/xde_3w_eco/src/rtl/xde_mac.sv",
    "build/xde_3w_eco/src/rtl/xde_ctr.sv",
    "build/xde_3w_eco/src/rtl/xde_sync.sv",
    "build/xde_3w_eco/src/rtl/xde_reset_sync.sv",
    "build/xde_3w_eco/src/rtl/xde_clock_gate.sv",
    "build/xde_3w_eco/src/rtl/xde_scan_ctrl.sv",
    "build/xde_3w_eco/src/rtl/xde_sram_256x64.sv",
    "build/xde_3w_eco/src/rtl/xde_sram_64x64.sv",
    "build/xde_3w_eco/src/rtl/xde_regs.sv",
    "build/xde_3w_eco/src/rtl/xde_ring_node.sv",
    "build/xde_3w_eco/src/rtl/xde_key.sv",
    "build/xde_3w_eco/src/rtl/xde_tag_cache.sv",
    "build/xde_3w_eco/src/rtl/xde_fetch.sv",
    "build/xde_3w_eco/src/rtl/xde_pt_buffer.sv",
    "build/xde_3w_eco/src/rtl/xde.sv"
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
      "build/xde_3w_eco/src/tb/xde_tb_pkg.sv",
      "build/xde_3w_eco/src/tb/xde_flash_model.sv",
      "build/xde_3w_eco/src/tb/xde_ring_master.sv",
      "build/xde_3w_eco/src/tb/xde_tb.sv"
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

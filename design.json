{
  "top": "ubd_top",
  "files": [
    "rtl/ubd_pkg.sv",
    "rtl/ubd_sync.sv",
    "rtl/ubd_reset_sync.sv",
    "rtl/ubd_clock_gate.sv",
    "rtl/ubd_sram_sp256x64.sv",
    "rtl/ubd_sram_sp64x64.sv",
    "rtl/ubd_sram_tp512x32.sv",
    "rtl/ubd_apb.sv",
    "rtl/ubd_cdc_handshake.sv",
    "rtl/ubd_regs.sv",
    "rtl/ubd_hec.sv",
    "rtl/ubd_phy_in.sv",
    "rtl/ubd_grant_in.sv",
    "rtl/ubd_tracker.sv",
    "rtl/ubd_xgem_parse.sv",
    "rtl/ubd_aes_sbox.sv",
    "rtl/ubd_aes_engine.sv",
    "rtl/ubd_ks_sched.sv",
    "rtl/ubd_delay_line.sv",
    "rtl/ubd_xor.sv",
    "rtl/ubd_frag.sv",
    "rtl/ubd_egress.sv",
    "rtl/ubd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.037,
      "target_ns": 8.037
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ubd_tb",
    "files": [
      "tb/ubd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets +seed=2",
      "+test=hec +seed=3",
      "+test=frag +seed=4",
      "+test=keys +seed=5",
      "+test=backpressure +seed=6",
      "+test=apb +seed=7",
      "+test=review +seed=8",
      "+test=tracker +seed=9",
      "+test=overflow +seed=10",
      "+test=windows +seed=11",
      "+test=starts +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ubd_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ubd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_latency",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

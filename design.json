{
  "top": "msel_top",
  "files": [
    "rtl/msel_clock_div.sv",
    "rtl/msel_clock_gate.sv",
    "rtl/msel_cov_fold.sv",
    "rtl/msel_cov_lfsr.sv",
    "rtl/msel_reset_sync.sv",
    "rtl/msel_sinr.sv",
    "rtl/msel_sram_sp64x64.sv",
    "rtl/msel_sram_tp256x32.sv",
    "rtl/msel_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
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
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/msel_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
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

{
  "top": "msel_top",
  "files": [
    "rtl/msel_bist.sv",
    "rtl/msel_clock_div.sv",
    "rtl/msel_clock_gate.sv",
    "rtl/msel_cov.sv",
    "rtl/msel_cov_bank.sv",
    "rtl/msel_cov_column.sv",
    "rtl/msel_cov_fold.sv",
    "rtl/msel_cov_lfsr.sv",
    "rtl/msel_decide.sv",
    "rtl/msel_eig.sv",
    "rtl/msel_ingest.sv",
    "rtl/msel_lane.sv",
    "rtl/msel_lane_kinv.sv",
    "rtl/msel_lane_prestep.sv",
    "rtl/msel_lane_xy.sv",
    "rtl/msel_regs.sv",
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
  "bench": {
    "top": "msel_tb",
    "files": [
      "tb/msel_axi_master.sv",
      "tb/msel_est_driver.sv",
      "tb/msel_dec_monitor.sv",
      "tb/msel_scoreboard.sv",
      "tb/msel_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core +seed=2",
      "+test=reset_axi +seed=3",
      "+test=reset_min +seed=4 +verilator+rand+reset+2",
      "+test=axi_regs +seed=5",
      "+test=backpressure +seed=6",
      "+test=memory_test +seed=7",
      "+test=extremes +seed=8",
      "+test=noise +seed=9",
      "+test=random_start +seed=10 +verilator+rand+reset+2",
      "+test=resync +seed=11",
      "+test=stall +seed=12"
    ]
  },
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

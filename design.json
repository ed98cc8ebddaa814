{
  "top": "pregel_tad",
  "files": [
    "rtl/pt_config.sv",
    "rtl/pt_afe_capture.sv",
    "rtl/pt_asperity.sv",
    "rtl/pt_baseline.sv",
    "rtl/pt_clock_gate.sv",
    "rtl/pt_event.sv",
    "rtl/pt_hdemod.sv",
    "rtl/pt_hstats.sv",
    "rtl/pt_mem_port.sv",
    "rtl/pt_mf_bank.sv",
    "rtl/pt_reg_cdc.sv",
    "rtl/pt_regs.sv",
    "rtl/pt_reset_sync.sv",
    "rtl/pt_sram_512x32.sv",
    "rtl/pt_sram_512x64.sv",
    "rtl/pt_sync.sv",
    "rtl/pt_touchdown.sv",
    "rtl/pt_wedge_ctrl.sv",
    "rtl/pregel_tad.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "reg_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "pregel_tad_tb",
    "files": [
      "tb/pregel_tad_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=track",
      "+test=unloaded",
      "+test=ready",
      "+test=wedges",
      "+test=clears",
      "+test=contact",
      "+test=asperity",
      "+test=resets",
      "+test=regs",
      "+test=smoke",
      "+test=settings"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pregel_tad_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_asperity_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

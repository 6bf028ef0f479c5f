{
  "top": "granite_eme",
  "files": [
    "rtl/eme_pkg.sv",
    "rtl/eme_tables_pkg.sv",
    "rtl/eme_clock_gate.sv",
    "rtl/eme_sync.sv",
    "rtl/eme_reset_sync.sv",
    "rtl/eme_sram_1024x32.sv",
    "rtl/eme_input.sv",
    "rtl/eme_bank.sv",
    "rtl/eme_lik.sv",
    "rtl/eme_resp.sv",
    "rtl/eme_upd.sv",
    "rtl/eme_ring_framer.sv",
    "rtl/eme_ring_core.sv",
    "rtl/eme_ring.sv",
    "rtl/eme_mbist.sv",
    "rtl/granite_eme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_ring",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "granite_eme_tb",
    "files": [
      "tb/eme_model_pkg.sv",
      "tb/granite_eme_tb_pkg.sv",
      "tb/eme_mbist_model_pkg.sv",
      "tb/granite_eme_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +power_up=core_first_1 +power_up_case",
      "+test=restart +power_up=core_first_10",
      "+test=enables +power_up=core_first_2 +power_up_case",
      "+test=extreme +power_up=core_first_10 +power_up_case",
      "+test=ring +power_up=ring_first",
      "+test=ring_reset +power_up=core_first_2",
      "+test=core_reset +power_up=ring_late",
      "+test=commit +power_up=ring_late +power_up_case",
      "+test=weight +power_up=together +power_up_case",
      "+test=records +power_up=ring_first +power_up_case",
      "+test=random +seed=1 +power_up=together",
      "+test=random +seed=2 +power_up=core_first_1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/eme_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/granite_eme.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

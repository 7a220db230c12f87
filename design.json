{
  "top": "rdoq",
  "files": [
    "rtl/rdoq.sv",
    "rtl/rdoq_adapt.sv",
    "rtl/rdoq_cdf_regfile.sv",
    "rtl/rdoq_cdf_store.sv",
    "rtl/rdoq_choice.sv",
    "rtl/rdoq_clock_gate.sv",
    "rtl/rdoq_context.sv",
    "rtl/rdoq_cost.sv",
    "rtl/rdoq_eob_seq.sv",
    "rtl/rdoq_ingress.sv",
    "rtl/rdoq_lane.sv",
    "rtl/rdoq_level_out.sv",
    "rtl/rdoq_quant.sv",
    "rtl/rdoq_reg_copy.sv",
    "rtl/rdoq_replay.sv",
    "rtl/rdoq_report.sv",
    "rtl/rdoq_skid.sv",
    "rtl/rdoq_sram_128x64.sv",
    "rtl/rdoq_sram_256x128.sv",
    "rtl/rdoq_sram_256x64.sv",
    "rtl/rdoq_trial_buf.sv",
    "rtl/rdoq_trial_pipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rdoq_tb",
    "files": [
      "tb/rdoq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=normal +seed=1",
      "+test=normal +seed=2 +bp=60 +gap=40",
      "+test=normal +seed=11 +bp=10 +trial_stall=30",
      "+test=reset +seed=3 +bp=20 +gap=10",
      "+test=tile +seed=4 +bp=10",
      "+test=reload +seed=5 +bp=10 +gap=10",
      "+test=bypass +seed=6 +bp=20",
      "+test=commit +seed=7",
      "+test=commit +seed=8 +hold_level=1:2 +hold_report=1:3",
      "+test=errors +seed=9 +bp=20 +gap=20",
      "+test=report +seed=10 +bp=30 +gap=30 +stall_period=36 +stall_length=18 +expect_span=10819",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rdoq_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rdoq.sdc"
    ]
  },
  "goal": {
    "figure": "trial_coef_per_cycle_per_lane",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

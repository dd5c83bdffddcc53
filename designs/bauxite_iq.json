{
  "top": "bauxite_iq",
  "files": [
    "rtl/iq_pkg.sv",
    "rtl/iq_sync.sv",
    "rtl/iq_reset_sync.sv",
    "rtl/iq_clock_gate.sv",
    "rtl/iq_payload_ram.sv",
    "rtl/iq_alloc.sv",
    "rtl/iq_entry_array.sv",
    "rtl/iq_wakeup.sv",
    "rtl/iq_age_select.sv",
    "rtl/iq_flush_match.sv",
    "rtl/iq_payload.sv",
    "rtl/iq_bank.sv",
    "rtl/iq_dispatch.sv",
    "rtl/iq_credit.sv",
    "rtl/iq_merge.sv",
    "rtl/iq_tag_delay.sv",
    "rtl/iq_issue.sv",
    "rtl/iq_apb.sv",
    "rtl/bauxite_iq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "bauxite_iq_tb",
    "files": [
      "tb/iq_model.sv",
      "tb/iq_rename.sv",
      "tb/bauxite_iq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=sustained",
      "+test=peak+age+halves",
      "+test=latency",
      "+test=duplicate",
      "+test=starve",
      "+test=flush +seed=1",
      "+test=reset +seed=2",
      "+test=reset_apb +seed=3",
      "+test=errors+apb",
      "+test=enable +seed=4",
      "+test=random +seed=5"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/iq_model.sv",
  "macros": [
    "fakeregfile_32x46",
    "iq_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bauxite_iq/config.mk",
    "sdc": [
      "constraints/bauxite_iq.sdc"
    ]
  },
  "goal": {
    "figure": "bench_issue_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
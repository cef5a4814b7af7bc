{
  "top": "isq_top",
  "files": [
    "build/m1/src/rtl/isq_pkg.sv",
    "build/m1/src/rtl/isq_bank.sv",
    "build/m1/src/rtl/isq_bank_age.sv",
    "build/m1/src/rtl/isq_bank_alloc.sv",
    "build/m1/src/rtl/isq_bank_entry.sv",
    "build/m1/src/rtl/isq_bank_match.sv",
    "build/m1/src/rtl/isq_scoreboard.sv",
    "build/m1/src/rtl/isq_steer.sv",
    "build/m1/src/rtl/isq_steer_match.sv",
    "build/m1/src/rtl/isq_steer_place.sv",
    "build/m1/src/rtl/isq_steer_ptable.sv",
    "build/m1/src/rtl/isq_wbuf.sv",
    "build/m1/src/rtl/isq_wbuf_ram.sv",
    "build/m1/src/rtl/isq_regport_cfg.sv",
    "build/m1/src/rtl/isq_regport_core.sv",
    "build/m1/src/rtl/isq_sync.sv",
    "build/m1/src/rtl/isq_top.sv",
    "build/m1/src/rtl/isq_top_credit.sv",
    "build/m1/src/rtl/isq_top_issue.sv",
    "build/m1/src/rtl/isq_top_wake.sv",
    "build/m1/src/rtl/isq_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "isq_tb",
    "files": [
      "build/m1/src/tb/isq_tb.sv"
    ],
    "inc": [
      "build/m1/src/tb"
    ],
    "data": [
      "build/m1/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/m1/src/tests/cases/",
      "+test=chains,crossbank +cases=build/m1/src/tests/cases/",
      "+test=inflight,wbuf +cases=build/m1/src/tests/cases/",
      "+test=banks,disable +cases=build/m1/src/tests/cases/",
      "+test=core_reset +cases=build/m1/src/tests/cases/",
      "+test=regport +cases=build/m1/src/tests/cases/",
      "+test=resets +cases=build/m1/src/tests/cases/",
      "+test=random +seed=1 +cases=build/m1/src/tests/cases/",
      "+test=random +seed=2 +cases=build/m1/src/tests/cases/",
      "+test=cancel +cases=build/m1/src/tests/cases/",
      "+test=mode +cases=build/m1/src/tests/cases/",
      "+test=mode_traffic,mode_reset +cases=build/m1/src/tests/cases/"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/m1/src/model/isq_model.py",
  "macros": [
    "fakeregfile_32x46",
    "isq_bank",
    "isq_steer"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "build/m1/src/constraints/isq_top.sdc"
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

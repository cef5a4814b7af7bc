{
  "top": "isq_top",
  "files": [
    "build/g1000/src/rtl/isq_pkg.sv",
    "build/g1000/src/rtl/isq_bank.sv",
    "build/g1000/src/rtl/isq_bank_age.sv",
    "build/g1000/src/rtl/isq_bank_alloc.sv",
    "build/g1000/src/rtl/isq_bank_entry.sv",
    "build/g1000/src/rtl/isq_bank_match.sv",
    "build/g1000/src/rtl/isq_bank_producer.sv",
    "build/g1000/src/rtl/isq_scoreboard.sv",
    "build/g1000/src/rtl/isq_steer.sv",
    "build/g1000/src/rtl/isq_steer_match.sv",
    "build/g1000/src/rtl/isq_steer_place.sv",
    "build/g1000/src/rtl/isq_steer_ptable.sv",
    "build/g1000/src/rtl/isq_wbuf.sv",
    "build/g1000/src/rtl/isq_wbuf_ram.sv",
    "build/g1000/src/rtl/isq_regport_cfg.sv",
    "build/g1000/src/rtl/isq_regport_core.sv",
    "build/g1000/src/rtl/isq_sync.sv",
    "build/g1000/src/rtl/isq_top.sv",
    "build/g1000/src/rtl/isq_top_credit.sv",
    "build/g1000/src/rtl/isq_top_issue.sv",
    "build/g1000/src/rtl/isq_top_wake.sv",
    "build/g1000/src/rtl/isq_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/g1000/src/tb/isq_tb.sv"
    ],
    "inc": [
      "build/g1000/src/tb"
    ],
    "data": [
      "build/g1000/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/g1000/src/tests/cases/",
      "+test=chains,crossbank +cases=build/g1000/src/tests/cases/",
      "+test=inflight,wbuf +cases=build/g1000/src/tests/cases/",
      "+test=banks,disable,mask +cases=build/g1000/src/tests/cases/",
      "+test=core_reset +cases=build/g1000/src/tests/cases/",
      "+test=regport +cases=build/g1000/src/tests/cases/",
      "+test=resets +cases=build/g1000/src/tests/cases/",
      "+test=random +seed=1 +cases=build/g1000/src/tests/cases/",
      "+test=random +seed=2 +cases=build/g1000/src/tests/cases/",
      "+test=cancel +cases=build/g1000/src/tests/cases/",
      "+test=mode +cases=build/g1000/src/tests/cases/",
      "+test=mode_traffic,mode_reset +cases=build/g1000/src/tests/cases/"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/g1000/src/model/isq_model.py",
  "macros": [
    "fakeregfile_32x46",
    "isq_bank",
    "isq_steer"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "build/g1000/src/constraints/isq_top.sdc"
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

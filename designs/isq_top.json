{
  "top": "isq_top",
  "files": [
    "rtl/isq_pkg.sv",
    "rtl/isq_bank.sv",
    "rtl/isq_bank_age.sv",
    "rtl/isq_bank_alloc.sv",
    "rtl/isq_bank_entry.sv",
    "rtl/isq_bank_match.sv",
    "rtl/isq_scoreboard.sv",
    "rtl/isq_steer.sv",
    "rtl/isq_steer_match.sv",
    "rtl/isq_steer_place.sv",
    "rtl/isq_steer_ptable.sv",
    "rtl/isq_wbuf.sv",
    "rtl/isq_wbuf_ram.sv",
    "rtl/isq_regport_cfg.sv",
    "rtl/isq_regport_core.sv",
    "rtl/isq_sync.sv",
    "rtl/isq_top.sv",
    "rtl/isq_top_credit.sv",
    "rtl/isq_top_issue.sv",
    "rtl/isq_top_wake.sv",
    "rtl/isq_clock_gate.sv"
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
      "build/base/src/tb/isq_tb.sv"
    ],
    "inc": [
      "build/base/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=chains",
      "+test=crossbank",
      "+test=inflight",
      "+test=wbuf",
      "+test=banks",
      "+test=disable",
      "+test=core_reset",
      "+test=regport",
      "+test=resets",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/isq_model.py",
  "macros": [
    "fakeregfile_32x46",
    "isq_bank",
    "isq_steer"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/isq_top.sdc"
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

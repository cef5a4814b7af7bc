{
  "top": "isq_bank",
  "files": [
    "build/final/src/rtl/isq_pkg.sv",
    "build/final/src/rtl/isq_bank.sv",
    "build/final/src/rtl/isq_bank_age.sv",
    "build/final/src/rtl/isq_bank_alloc.sv",
    "build/final/src/rtl/isq_bank_entry.sv",
    "build/final/src/rtl/isq_bank_match.sv",
    "build/final/src/rtl/isq_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "isq_tb",
    "files": [
      "build/final/src/rtl/isq_scoreboard.sv",
      "build/final/src/rtl/isq_steer.sv",
      "build/final/src/rtl/isq_steer_match.sv",
      "build/final/src/rtl/isq_steer_place.sv",
      "build/final/src/rtl/isq_steer_ptable.sv",
      "build/final/src/rtl/isq_wbuf.sv",
      "build/final/src/rtl/isq_wbuf_ram.sv",
      "build/final/src/rtl/isq_regport_cfg.sv",
      "build/final/src/rtl/isq_regport_core.sv",
      "build/final/src/rtl/isq_sync.sv",
      "build/final/src/rtl/isq_top.sv",
      "build/final/src/rtl/isq_top_credit.sv",
      "build/final/src/rtl/isq_top_issue.sv",
      "build/final/src/rtl/isq_top_wake.sv",
      "build/final/src/rtl/sim/fakeregfile_32x46.sv",
      "build/final/src/tb/isq_tb.sv"
    ],
    "inc": [
      "build/final/src/tb"
    ],
    "data": [
      "build/final/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/final/src/tests/cases/",
      "+test=chains,crossbank +cases=build/final/src/tests/cases/",
      "+test=inflight +cases=build/final/src/tests/cases/",
      "+test=wbuf +cases=build/final/src/tests/cases/",
      "+test=banks +cases=build/final/src/tests/cases/",
      "+test=disable +cases=build/final/src/tests/cases/",
      "+test=core_reset +cases=build/final/src/tests/cases/",
      "+test=regport +cases=build/final/src/tests/cases/",
      "+test=resets +cases=build/final/src/tests/cases/",
      "+test=random +seed=1 +cases=build/final/src/tests/cases/",
      "+test=random +seed=2 +cases=build/final/src/tests/cases/",
      "+test=cancel +cases=build/final/src/tests/cases/"
    ],
    "instance": "dut.u_bank0"
  },
  "spec": "doc/interface.rst",
  "model": "build/final/src/model/isq_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "build/final/src/constraints/isq_bank.sdc"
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

{
  "top": "fme",
  "files": [
    "rtl/fme_clock_gate.sv",
    "rtl/fme_sync.sv",
    "rtl/fme_reset_sync.sv",
    "rtl/fme_sram.sv",
    "rtl/fme_cfg.sv",
    "rtl/fme_in.sv",
    "rtl/fme_fetch.sv",
    "rtl/fme_winfile.sv",
    "rtl/fme_sched.sv",
    "rtl/fme_lane.sv",
    "rtl/fme_satd.sv",
    "rtl/fme_decide.sv",
    "rtl/fme_out.sv",
    "rtl/fme.sv"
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
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "fme_tb",
    "files": [
      "tb/fme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=switch",
      "+test=regs",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=crossing",
      "+test=errors",
      "+test=directed",
      "+test=clamped"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fme_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "blocks/fme/config.tcl",
    "sdc": [
      "constraints/fme_func.sdc"
    ]
  },
  "goal": {
    "figure": "mb_cycles_times_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "hibiscus_prc",
  "files": [
    "rtl/hib_bcast.sv",
    "rtl/hib_clock_gate.sv",
    "rtl/hib_coef.sv",
    "rtl/hib_config.sv",
    "rtl/hib_inbuf.sv",
    "rtl/hib_input.sv",
    "rtl/hib_lane.sv",
    "rtl/hib_outbuf.sv",
    "rtl/hib_passthru.sv",
    "rtl/hib_pru.sv",
    "rtl/hib_pru_seed.sv",
    "rtl/hib_ram_1p_128x64.sv",
    "rtl/hib_ram_1p_256x64.sv",
    "rtl/hib_ram_2p_128x64.sv",
    "rtl/hib_reset.sv",
    "rtl/hib_sched.sv",
    "rtl/hib_stats.sv",
    "rtl/hibiscus_prc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hibiscus_prc_tb",
    "files": [
      "tb/hibiscus_prc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=spacing",
      "+test=frames",
      "+test=no_config",
      "+test=coef_burst",
      "+test=sets",
      "+test=passthru",
      "+test=overflow",
      "+test=config_edge",
      "+test=telemetry",
      "+test=reset",
      "+test=mixed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hibiscus_prc.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/hibiscus_prc.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

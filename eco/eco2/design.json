{
  "top": "hibiscus_prc",
  "files": [
    "build/eco2/src/rtl/hib_bcast.sv",
    "build/eco2/src/rtl/hib_clock_gate.sv",
    "build/eco2/src/rtl/hib_coef.sv",
    "build/eco2/src/rtl/hib_config.sv",
    "build/eco2/src/rtl/hib_inbuf.sv",
    "build/eco2/src/rtl/hib_input.sv",
    "build/eco2/src/rtl/hib_lane.sv",
    "build/eco2/src/rtl/hib_outbuf.sv",
    "build/eco2/src/rtl/hib_passthru.sv",
    "build/eco2/src/rtl/hib_pru.sv",
    "build/eco2/src/rtl/hib_pru_seed.sv",
    "build/eco2/src/rtl/hib_ram_1p_128x64.sv",
    "build/eco2/src/rtl/hib_ram_1p_256x64.sv",
    "build/eco2/src/rtl/hib_ram_2p_128x64.sv",
    "build/eco2/src/rtl/hib_reset.sv",
    "build/eco2/src/rtl/hib_sched.sv",
    "build/eco2/src/rtl/hib_stats.sv",
    "build/eco2/src/rtl/hibiscus_prc.sv"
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
      "build/eco2/src/tb/hibiscus_prc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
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
  "model": "build/eco2/src/model/hibiscus_prc.py",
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

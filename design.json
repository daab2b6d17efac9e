{
  "top": "olingo_sre",
  "files": [
    "rtl/sre_tables_pkg.sv",
    "rtl/sre_clock_gate.sv",
    "rtl/sre_sram_256x128.sv",
    "rtl/sre_sram_256x64.sv",
    "rtl/sre_reset.sv",
    "rtl/sre_ingress.sv",
    "rtl/sre_correlator.sv",
    "rtl/sre_tracker.sv",
    "rtl/sre_obuf.sv",
    "rtl/sre_ramp.sv",
    "rtl/sre_lane.sv",
    "rtl/sre_gram_acc.sv",
    "rtl/sre_ldl.sv",
    "rtl/sre_log2.sv",
    "rtl/sre_scorer.sv",
    "rtl/sre_egress.sv",
    "rtl/olingo_sre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "olingo_sre_tb",
    "files": [
      "tb/sre_tb_sink.sv",
      "tb/sre_tb_monitor.sv",
      "tb/sre_tb_harness.sv",
      "tb/olingo_sre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=phases",
      "+test=repeat",
      "+test=report_stall",
      "+test=malformed",
      "+test=config",
      "+test=reset",
      "+test=reset_start",
      "+test=clip",
      "+test=sink_waits"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/sre_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/olingo_sre_func.sdc",
      "constraints/olingo_sre_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_ue",
    "claimed": 1028
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Exploring the acceleration of Nekbone on reconfigurable architectures"
    ]
  }
}

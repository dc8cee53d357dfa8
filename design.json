{
  "top": "dundeen_cbc",
  "files": [
    "rtl/cbc_pkg.sv",
    "rtl/cbc_clock_gate.sv",
    "rtl/cbc_sync.sv",
    "rtl/cbc_reset_sync.sv",
    "rtl/cbc_sram_word.sv",
    "rtl/cbc_sram_dir.sv",
    "rtl/cbc_port_in.sv",
    "rtl/cbc_lane.sv",
    "rtl/cbc_xbar.sv",
    "rtl/cbc_config.sv",
    "rtl/cbc_bank.sv",
    "rtl/cbc_tracker.sv",
    "rtl/cbc_tt_port.sv",
    "rtl/cbc_tap.sv",
    "rtl/cbc_mbist.sv",
    "rtl/dundeen_cbc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dundeen_cbc_tb",
    "files": [
      "tb/cbc_fault_pkg.sv",
      "tb/cbc_tb_pkg.sv",
      "tb/dundeen_cbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backpressure",
      "+test=ordering",
      "+test=reset",
      "+test=config",
      "+test=errors",
      "+test=mbist",
      "+test=tracker"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cbc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_checked_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "VeriCHERI: Exhaustive Formal Security Verification of CHERI at the RTL"
    ]
  }
}

{
  "top": "cpr",
  "files": [
    "rtl/cpr_cg.sv",
    "rtl/cpr_sync.sv",
    "rtl/cpr_rst_sync.sv",
    "rtl/cpr_in.sv",
    "rtl/cpr_derot.sv",
    "rtl/cpr_slicer.sv",
    "rtl/cpr_corr.sv",
    "rtl/cpr_history.sv",
    "rtl/cpr_runsum.sv",
    "rtl/cpr_cordic.sv",
    "rtl/cpr_sincos.sv",
    "rtl/cpr_wiener.sv",
    "rtl/cpr_dl_ram.sv",
    "rtl/cpr_delay.sv",
    "rtl/cpr_ring.sv",
    "rtl/cpr_cfg_xfer.sv",
    "rtl/cpr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.935,
      "target_ns": 0.935
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cpr_tb",
    "files": [
      "tb/cpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=irregular",
      "+test=ring",
      "+test=commit",
      "+test=reset_clk",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=numeric",
      "+test=loop",
      "+test=scan_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cpr_model.py",
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cpr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

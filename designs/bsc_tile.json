{
  "top": "bsc_tile",
  "files": [
    "rtl/bsc_config_pkg.sv",
    "rtl/bsc_clock_gate.sv",
    "rtl/bsc_sync.sv",
    "rtl/bsc_reset_sync.sv",
    "rtl/bsc_temp_correct.sv",
    "rtl/bsc_beam_accum.sv",
    "rtl/bsc_phase_quant.sv",
    "rtl/bsc_atten_quant.sv",
    "rtl/bsc_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bsc_tile_tb",
    "files": [
      "tb/bsc_model_pkg.sv",
      "tb/bsc_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset_idle +seed=3",
      "+test=reset_idle +seed=4"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/bsc_model_pkg.sv",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/bsc_tile_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

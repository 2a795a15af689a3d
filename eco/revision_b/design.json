{
  "top": "bsc_top",
  "files": [
    "build/revb/src/rtl/bsc_config_pkg.sv",
    "build/revb/src/rtl/bsc_clock_gate.sv",
    "build/revb/src/rtl/bsc_sync.sv",
    "build/revb/src/rtl/bsc_reset_sync.sv",
    "build/revb/src/rtl/bsc_temp_correct.sv",
    "build/revb/src/rtl/bsc_beam_accum.sv",
    "build/revb/src/rtl/bsc_phase_quant.sv",
    "build/revb/src/rtl/bsc_atten_quant.sv",
    "build/revb/src/rtl/bsc_tile.sv",
    "build/revb/src/rtl/bsc_sram_512x64.sv",
    "build/revb/src/rtl/bsc_pkt_fifo.sv",
    "build/revb/src/rtl/bsc_pkt_decoder.sv",
    "build/revb/src/rtl/bsc_refresh_ctrl.sv",
    "build/revb/src/rtl/bsc_row_seed.sv",
    "build/revb/src/rtl/bsc_taper_table.sv",
    "build/revb/src/rtl/bsc_sram_feeder.sv",
    "build/revb/src/rtl/bsc_output_aligner.sv",
    "build/revb/src/rtl/bsc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "fabric_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bsc_top_tb",
    "files": [
      "build/revb/src/tb/bsc_model_pkg.sv",
      "build/revb/src/tb/bsc_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=core_reset +seed=2",
      "+test=fabric_reset +seed=3",
      "+test=both_resets +seed=4",
      "+test=backpressure +seed=5",
      "+test=strobe +seed=6",
      "+test=table_timing +seed=7",
      "+test=opcodes +seed=8",
      "+test=arithmetic +seed=9",
      "+test=abort +seed=10",
      "+test=abort_strobe +seed=11",
      "+test=abort_reset +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/revb/src/tb/bsc_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "bsc_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/bsc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_refresh_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

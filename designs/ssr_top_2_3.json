{
  "top": "ssr_top",
  "files": [
    "build/r23/eco/src/rtl/ssr_pkg.sv",
    "build/r23/eco/src/rtl/ssr_clamp.sv",
    "build/r23/eco/src/rtl/ssr_clock_gate.sv",
    "build/r23/eco/src/rtl/ssr_clock_mux.sv",
    "build/r23/eco/src/rtl/ssr_control.sv",
    "build/r23/eco/src/rtl/ssr_flush_seq.sv",
    "build/r23/eco/src/rtl/ssr_merge_column.sv",
    "build/r23/eco/src/rtl/ssr_normalizer.sv",
    "build/r23/eco/src/rtl/ssr_pixel_output.sv",
    "build/r23/eco/src/rtl/ssr_recip.sv",
    "build/r23/eco/src/rtl/ssr_recip_table.sv",
    "build/r23/eco/src/rtl/ssr_reset_sync.sv",
    "build/r23/eco/src/rtl/ssr_return_merge.sv",
    "build/r23/eco/src/rtl/ssr_spine.sv",
    "build/r23/eco/src/rtl/ssr_surfel_input.sv",
    "build/r23/eco/src/rtl/ssr_sync.sv",
    "build/r23/eco/src/rtl/ssr_tile.sv",
    "build/r23/eco/src/rtl/ssr_tile_accum.sv",
    "build/r23/eco/src/rtl/ssr_tile_exp.sv",
    "build/r23/eco/src/rtl/ssr_tile_input.sv",
    "build/r23/eco/src/rtl/ssr_tile_lane.sv",
    "build/r23/eco/src/rtl/ssr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "test_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "ssr_tb",
    "files": [
      "build/r23/eco/src/model/ssr_model.sv",
      "build/r23/eco/src/tb/ssr_tb_stim.sv",
      "build/r23/eco/src/tb/ssr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=back2back",
      "+test=power",
      "+test=resets",
      "+test=crossings",
      "+test=registers",
      "+test=edges",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=idle",
      "+test=idle_power",
      "+test=aborted"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/r23/eco/src/model/ssr_model.sv",
  "macros": [
    "ssr_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/r2.1/ssr_top_func_on.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

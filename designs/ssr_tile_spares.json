{
  "top": "ssr_tile",
  "files": [
    "rtl/ssr_pkg.sv",
    "rtl/ssr_tile.sv",
    "rtl/ssr_tile_accum.sv",
    "rtl/ssr_tile_exp.sv",
    "rtl/ssr_tile_input.sv",
    "rtl/ssr_tile_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ssr_tb",
    "files": [
      "rtl/ssr_pkg.sv",
      "rtl/ssr_clamp.sv",
      "rtl/ssr_clock_gate.sv",
      "rtl/ssr_clock_mux.sv",
      "rtl/ssr_control.sv",
      "rtl/ssr_flush_seq.sv",
      "rtl/ssr_merge_column.sv",
      "rtl/ssr_normalizer.sv",
      "rtl/ssr_pixel_output.sv",
      "rtl/ssr_recip.sv",
      "rtl/ssr_recip_table.sv",
      "rtl/ssr_reset_sync.sv",
      "rtl/ssr_return_merge.sv",
      "rtl/ssr_spine.sv",
      "rtl/ssr_surfel_input.sv",
      "rtl/ssr_sync.sv",
      "rtl/ssr_top.sv",
      "model/ssr_model.sv",
      "tb/ssr_tb_stim.sv",
      "tb/ssr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=back2back",
      "+test=power",
      "+test=resets",
      "+test=crossings",
      "+test=registers",
      "+test=edges",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ssr_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/r2.1/ssr_tile_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

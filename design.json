{
  "top": "pmsc_top",
  "files": [
    "rtl/pmsc_pkg.sv",
    "rtl/pmsc_clock_gate.sv",
    "rtl/pmsc_ahb_regs.sv",
    "rtl/pmsc_cmd_port.sv",
    "rtl/pmsc_dispatch.sv",
    "rtl/pmsc_event_counter.sv",
    "rtl/pmsc_fifo.sv",
    "rtl/pmsc_hold_cross.sv",
    "rtl/pmsc_ingress.sv",
    "rtl/pmsc_mbist_ctrl.sv",
    "rtl/pmsc_mbist_engine.sv",
    "rtl/pmsc_meta_return.sv",
    "rtl/pmsc_miss_table.sv",
    "rtl/pmsc_mode_table.sv",
    "rtl/pmsc_move_ctrl.sv",
    "rtl/pmsc_remap_cache.sv",
    "rtl/pmsc_req_queue.sv",
    "rtl/pmsc_reset_sync.sv",
    "rtl/pmsc_resets.sv",
    "rtl/pmsc_secded_decode.sv",
    "rtl/pmsc_shift_fifo.sv",
    "rtl/pmsc_slice.sv",
    "rtl/pmsc_sram_256x128.sv",
    "rtl/pmsc_sram_256x32.sv",
    "rtl/pmsc_sram_64x256.sv",
    "rtl/pmsc_stage_alloc.sv",
    "rtl/pmsc_stage_writer.sv",
    "rtl/pmsc_staging.sv",
    "rtl/pmsc_sweep.sv",
    "rtl/pmsc_sync.sv",
    "rtl/pmsc_tap.sv",
    "rtl/pmsc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "tck",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pmsc_tb",
    "files": [
      "tb/pmsc_ref_pkg.sv",
      "tb/pmsc_ctrl_model.sv",
      "tb/pmsc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stream",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_tap",
      "+test=errors",
      "+test=sweep",
      "+test=reorder",
      "+test=mbist",
      "+test=mode_saturated",
      "+test=moves",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/pmsc_ref_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeram_256x128",
    "pmsc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/sdc/pmsc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

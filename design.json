{
  "top": "frame_store",
  "files": [
    "rtl/apb_bridge.sv",
    "rtl/bg_update.sv",
    "rtl/block_coder.sv",
    "rtl/burst_store.sv",
    "rtl/clock_gate.sv",
    "rtl/csr.sv",
    "rtl/drain.sv",
    "rtl/frame_store.sv",
    "rtl/pix_ingress.sv",
    "rtl/quad_accum.sv",
    "rtl/reset_sync.sv",
    "rtl/slot_alloc.sv",
    "rtl/slot_packer.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_512x64.sv",
    "rtl/strip_buffer.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.47,
      "target_ns": 8.47
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "defines": [],
  "bench": {
    "top": "frame_store_tb",
    "files": [
      "tb/frame_store_ref_pkg.sv",
      "tb/sram_schedule_check.sv",
      "tb/frame_store_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors_pixels.hex",
      "tests/cases/vectors_expected.hex"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=worst_strip",
      "+test=overflow,flag_drop,flag_clear,flag_drop_with_clear",
      "+test=malformed",
      "+test=backpressure",
      "+test=config",
      "+test=core_reset,flag_core_reset",
      "+test=apb_reset,flag_apb_reset",
      "+test=registers,vectors",
      "+test=random,random +seed=1",
      "+test=abort_coding",
      "+test=reset_coding"
    ],
    "defines": [
      "FUNCTIONAL",
      "BENCH_RING_WORDS=2048",
      "BENCH_ID=1179845124"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/frame_store_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/frame_store.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

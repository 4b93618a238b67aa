{
  "top": "frame_store",
  "files": [
    "build/eco/src/rtl/apb_bridge.sv",
    "build/eco/src/rtl/bg_update.sv",
    "build/eco/src/rtl/block_coder.sv",
    "build/eco/src/rtl/burst_store.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/csr.sv",
    "build/eco/src/rtl/drain.sv",
    "build/eco/src/rtl/frame_store.sv",
    "build/eco/src/rtl/pix_ingress.sv",
    "build/eco/src/rtl/quad_accum.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/slot_alloc.sv",
    "build/eco/src/rtl/slot_packer.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/sram_512x64.sv",
    "build/eco/src/rtl/strip_buffer.sv",
    "build/eco/src/rtl/sync_2ff.sv"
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
  "bench": {
    "top": "frame_store_tb",
    "files": [
      "build/eco/src/tb/frame_store_ref_pkg.sv",
      "build/eco/src/tb/frame_store_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases/vectors_pixels.hex",
      "build/eco/src/tests/cases/vectors_expected.hex"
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
      "FUNCTIONAL"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/frame_store_model.py",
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

{
  "top": "sse_top",
  "files": [
    "rtl/sse_pkg.sv",
    "rtl/sse_timing_pkg.sv",
    "rtl/sse_bcast.sv",
    "rtl/sse_clock_gate.sv",
    "rtl/sse_config.sv",
    "rtl/sse_cordic_stage.sv",
    "rtl/sse_engine.sv",
    "rtl/sse_engine_compensate.sv",
    "rtl/sse_park.sv",
    "rtl/sse_park_control.sv",
    "rtl/sse_res_out.sv",
    "rtl/sse_reset_ctl.sv",
    "rtl/sse_reset_sync.sv",
    "rtl/sse_ring.sv",
    "rtl/sse_sched.sv",
    "rtl/sse_sched_feed.sv",
    "rtl/sse_sched_readout.sv",
    "rtl/sse_sched_result.sv",
    "rtl/sse_sched_rows.sv",
    "rtl/sse_sched_solve.sv",
    "rtl/sse_sched_stream.sv",
    "rtl/sse_snap_buf.sv",
    "rtl/sse_snap_in.sv",
    "rtl/sse_sram_128x64.sv",
    "rtl/sse_sram_256x256.sv",
    "rtl/sse_sram_256x64.sv",
    "rtl/sse_sync2.sv",
    "rtl/sse_tile.sv",
    "rtl/sse_tile_bcast_rx.sv",
    "rtl/sse_tile_column.sv",
    "rtl/sse_tile_control.sv",
    "rtl/sse_tile_fold.sv",
    "rtl/sse_tile_jacobi.sv",
    "rtl/sse_tile_slots.sv",
    "rtl/sse_tile_snap.sv",
    "rtl/sse_tile_xbuf.sv",
    "rtl/sse_top.sv",
    "rtl/sse_vstore.sv",
    "rtl/sse_vstore_drain.sv",
    "rtl/sse_vstore_rotate.sv",
    "rtl/sse_vstore_steps.sv",
    "rtl/sse_vstore_words.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "sse_tb",
    "files": [
      "tb/sram/fakeram7_256x256.sv",
      "tb/sram/fakeram_256x64.sv",
      "tb/sram/fakeram7_128x64.sv",
      "tb/sse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/backpressure/beats.hex",
      "tests/cases/backpressure/results.hex",
      "tests/cases/backpressure/config.hex",
      "tests/cases/framing/beats.hex",
      "tests/cases/framing/results.hex",
      "tests/cases/framing/config.hex",
      "tests/cases/jacobi/beats.hex",
      "tests/cases/jacobi/results.hex",
      "tests/cases/jacobi/config.hex",
      "tests/cases/paced/beats.hex",
      "tests/cases/paced/results.hex",
      "tests/cases/paced/config.hex",
      "tests/cases/quarter/beats.hex",
      "tests/cases/quarter/results.hex",
      "tests/cases/quarter/config.hex",
      "tests/cases/reset_core/beats.hex",
      "tests/cases/reset_core/results.hex",
      "tests/cases/reset_core/config.hex",
      "tests/cases/reset_ring/beats.hex",
      "tests/cases/reset_ring/results.hex",
      "tests/cases/reset_ring/config.hex",
      "tests/cases/ring/beats.hex",
      "tests/cases/ring/results.hex",
      "tests/cases/ring/config.hex",
      "tests/cases/workload/beats.hex",
      "tests/cases/workload/results.hex",
      "tests/cases/workload/config.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=paced",
      "+test=quarter",
      "+test=idle",
      "+test=shift",
      "+test=jacobi",
      "+test=backpressure +seed=3",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=framing"
    ],
    "defines": [
      "SSE_TILE_ENGINES=4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dwell.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram7_128x64",
    "sse_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sse_top/setup.tcl",
    "sdc": [
      "constraints/sse_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_qr_cycles_per_snapshot",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An Efficient FPGA Parallel Implementation for 2-D MUSIC Algorithm"
    ]
  },
  "defines": [
    "SSE_TILE_ENGINES=4"
  ]
}

{
  "top": "pulse_correlator",
  "files": [
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sram_256x32.sv",
    "build/eco/src/rtl/sram_512x32.sv",
    "build/eco/src/rtl/twiddle_rom.sv",
    "build/eco/src/rtl/complex_multiplier.sv",
    "build/eco/src/rtl/radix4_butterfly.sv",
    "build/eco/src/rtl/transform_engine.sv",
    "build/eco/src/rtl/product_lane.sv",
    "build/eco/src/rtl/magnitude_unit.sv",
    "build/eco/src/rtl/sample_ingress.sv",
    "build/eco/src/rtl/history_ring.sv",
    "build/eco/src/rtl/block_sequencer.sv",
    "build/eco/src/rtl/window_snapshot.sv",
    "build/eco/src/rtl/ping_intake.sv",
    "build/eco/src/rtl/ping_scheduler.sv",
    "build/eco/src/rtl/result_egress.sv",
    "build/eco/src/rtl/apb_bridge.sv",
    "build/eco/src/rtl/register_file.sv",
    "build/eco/src/rtl/pulse_correlator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.0208,
      "target_ns": 13.0208
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "pulse_correlator_tb",
    "files": [
      "build/eco/src/tb/stream_monitor.sv",
      "build/eco/src/tb/pulse_correlator_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=registers",
      "+test=replica_load",
      "+test=window_edges",
      "+test=window_overlap",
      "+test=streams",
      "+test=stale_ping",
      "+test=meetings",
      "+test=result_stall"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/correlator.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/pulse_correlator_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": 2612
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Survey of simultaneous multiplication techniques"
    ]
  }
}

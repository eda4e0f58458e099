{
  "top": "uplink_sync",
  "files": [
    "build/uplink_sync_c/src/rtl/clock_gate.sv",
    "build/uplink_sync_c/src/rtl/sync_cell.sv",
    "build/uplink_sync_c/src/rtl/reset_sync.sv",
    "build/uplink_sync_c/src/rtl/sram_512x32.sv",
    "build/uplink_sync_c/src/rtl/sram_1024x8.sv",
    "build/uplink_sync_c/src/rtl/code_generator.sv",
    "build/uplink_sync_c/src/rtl/bus_pipe.sv",
    "build/uplink_sync_c/src/rtl/apb_slave.sv",
    "build/uplink_sync_c/src/rtl/bank_update.sv",
    "build/uplink_sync_c/src/rtl/channel_timebase.sv",
    "build/uplink_sync_c/src/rtl/code_search.sv",
    "build/uplink_sync_c/src/rtl/convolutional_encoder.sv",
    "build/uplink_sync_c/src/rtl/epl_correlator.sv",
    "build/uplink_sync_c/src/rtl/front_end.sv",
    "build/uplink_sync_c/src/rtl/handoff.sv",
    "build/uplink_sync_c/src/rtl/loop_filter.sv",
    "build/uplink_sync_c/src/rtl/message_store.sv",
    "build/uplink_sync_c/src/rtl/offset_correlator.sv",
    "build/uplink_sync_c/src/rtl/register_bridge.sv",
    "build/uplink_sync_c/src/rtl/register_file.sv",
    "build/uplink_sync_c/src/rtl/search_correlator.sv",
    "build/uplink_sync_c/src/rtl/search_energy.sv",
    "build/uplink_sync_c/src/rtl/search_group.sv",
    "build/uplink_sync_c/src/rtl/symbol_aligner.sv",
    "build/uplink_sync_c/src/rtl/tracking.sv",
    "build/uplink_sync_c/src/rtl/transition_detector.sv",
    "build/uplink_sync_c/src/rtl/uplink_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.219,
      "target_ns": 12.219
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
    "top": "uplink_sync_tb",
    "files": [
      "build/uplink_sync_c/src/tb/signal_source.sv",
      "build/uplink_sync_c/src/tb/uplink_sync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload.hex",
      "tests/cases/doppler.hex",
      "tests/cases/costas.hex",
      "tests/cases/wrap.hex",
      "tests/cases/review2.hex",
      "tests/cases/saturate.hex",
      "tests/cases/lock_lost.hex",
      "tests/cases/reset_during_access.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=registers +then=code_state",
      "+test=messages +then=code_state_phase",
      "+test=reset_core +then=reset_during_access",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=wrap",
      "+test=doppler",
      "+test=costas",
      "+test=review2",
      "+test=workload",
      "+test=saturate",
      "+test=lock_lost"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/uplink_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/uplink_sync_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Digital AM Receiver",
      "The Hard Core Digital Oscilloscope"
    ]
  }
}

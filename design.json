{
  "top": "uplink_sync",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_1024x8.sv",
    "rtl/code_generator.sv",
    "rtl/bus_pipe.sv",
    "rtl/apb_slave.sv",
    "rtl/bank_update.sv",
    "rtl/channel_timebase.sv",
    "rtl/code_search.sv",
    "rtl/convolutional_encoder.sv",
    "rtl/epl_correlator.sv",
    "rtl/front_end.sv",
    "rtl/handoff.sv",
    "rtl/loop_filter.sv",
    "rtl/message_store.sv",
    "rtl/offset_correlator.sv",
    "rtl/register_bridge.sv",
    "rtl/register_file.sv",
    "rtl/search_correlator.sv",
    "rtl/search_energy.sv",
    "rtl/search_group.sv",
    "rtl/symbol_aligner.sv",
    "rtl/tracking.sv",
    "rtl/transition_detector.sv",
    "rtl/uplink_sync.sv"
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
      "tb/signal_source.sv",
      "tb/uplink_sync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload.hex",
      "tests/cases/doppler.hex",
      "tests/cases/costas.hex",
      "tests/cases/wrap.hex",
      "tests/cases/review2.hex",
      "tests/cases/reset_during_access.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=registers",
      "+test=messages +then=code_state_phase",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=wrap",
      "+test=doppler",
      "+test=costas",
      "+test=review2",
      "+test=workload",
      "+test=reset_during_access",
      "+test=code_state"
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

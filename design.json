{
  "top": "nerite_rts",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/spectrum_ram.sv",
    "rtl/frame_ram.sv",
    "rtl/scene_ram.sv",
    "rtl/phase_table.sv",
    "rtl/twiddle_table.sv",
    "rtl/twiddle_rom.sv",
    "rtl/fft_control.sv",
    "rtl/butterfly_lane.sv",
    "rtl/formatter.sv",
    "rtl/transform.sv",
    "rtl/host_rx.sv",
    "rtl/scene_loader.sv",
    "rtl/scene_handshake.sv",
    "rtl/host_side.sv",
    "rtl/chirp_sequencer.sv",
    "rtl/render_engine.sv",
    "rtl/dac_streamer.sv",
    "rtl/bank_select.sv",
    "rtl/nerite_rts.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "host_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nerite_rts_tb",
    "files": [
      "tb/nerite_rts_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=bins",
      "+test=packets",
      "+test=host_reset",
      "+test=host_commit",
      "+test=adoption",
      "+test=core_reset",
      "+test=backpressure",
      "+test=triggers",
      "+test=precision",
      "+test=bank_clear"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/nerite_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/nerite_rts_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

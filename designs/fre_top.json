{
  "top": "fre_top",
  "files": [
    "rtl/fre_pkg.sv",
    "rtl/fre_sine_pkg.sv",
    "rtl/fre_channel.sv",
    "rtl/fre_clock_gate.sv",
    "rtl/fre_clock_mux.sv",
    "rtl/fre_clock_reset.sv",
    "rtl/fre_combine.sv",
    "rtl/fre_combine_accumulate.sv",
    "rtl/fre_combine_inverse.sv",
    "rtl/fre_combine_output.sv",
    "rtl/fre_fft32.sv",
    "rtl/fre_fft_stage.sv",
    "rtl/fre_lane.sv",
    "rtl/fre_lane_accumulator.sv",
    "rtl/fre_lane_corner_turn.sv",
    "rtl/fre_lane_rotator.sv",
    "rtl/fre_lane_schedule.sv",
    "rtl/fre_lane_tile_banks.sv",
    "rtl/fre_lane_transform.sv",
    "rtl/fre_output.sv",
    "rtl/fre_receiver.sv",
    "rtl/fre_registers.sv",
    "rtl/fre_sequencer.sv",
    "rtl/fre_sram_256x128.sv",
    "rtl/fre_sram_256x64.sv",
    "rtl/fre_status.sv",
    "rtl/fre_sync.sv",
    "rtl/fre_tile_params.sv",
    "rtl/fre_top.sv",
    "rtl/fre_weight_commit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fre_tb",
    "files": [
      "tb/fre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=sparse",
      "+test=params",
      "+test=drain",
      "+test=backpressure",
      "+test=registers",
      "+test=core_reset",
      "+test=ctrl_reset",
      "+test=reset_length",
      "+test=framing",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fre_model.py",
  "macros": [
    "fre_lane",
    "fre_combine",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fre_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

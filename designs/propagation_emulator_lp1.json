{
  "top": "propagation_emulator",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "build/channel_group_lp1/source/rtl/dual_port_ram.sv",
    "build/channel_group_lp1/source/rtl/single_port_ram.sv",
    "rtl/sine_table.sv",
    "rtl/group_input.sv",
    "build/channel_group_lp1/source/rtl/delay_buffer.sv",
    "rtl/farrow_interpolator.sv",
    "rtl/allpass_section.sv",
    "rtl/carrier_rotator.sv",
    "rtl/group_output.sv",
    "rtl/parameter_ramp.sv",
    "build/channel_group_lp1/source/rtl/record_queue.sv",
    "rtl/group_config.sv",
    "build/channel_group_lp1/source/rtl/channel_group.sv",
    "rtl/input_spine.sv",
    "rtl/epoch_timer.sv",
    "build/propagation_emulator_lp1/source/rtl/register_port.sv",
    "build/propagation_emulator_lp1/source/rtl/band_combiner.sv",
    "build/propagation_emulator_lp1/source/rtl/propagation_emulator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "propagation_emulator_tb",
    "files": [
      "build/propagation_emulator_lp1/source/model/propagation_model.sv",
      "build/propagation_emulator_lp1/source/tb/propagation_emulator_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=reset_sweep",
      "+test=epochs",
      "+test=groups",
      "+test=delays",
      "+test=saturation",
      "+test=queues",
      "+test=registers",
      "+test=races",
      "+test=band_flags",
      "+test=band_timing"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/propagation_emulator_lp1/source/model/propagation_model.sv",
  "macros": [
    "channel_group",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/propagation_emulator.func.sdc",
      "constraints/propagation_emulator.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_channel_rate_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "propagation_emulator",
  "files": [
    "build/speed_900/source/rtl/synchronizer.sv",
    "build/speed_900/source/rtl/reset_synchronizer.sv",
    "build/speed_900/source/rtl/clock_gate.sv",
    "build/speed_900/source/rtl/dual_port_ram.sv",
    "build/speed_900/source/rtl/single_port_ram.sv",
    "build/speed_900/source/rtl/sine_table.sv",
    "build/speed_900/source/rtl/group_input.sv",
    "build/speed_900/source/rtl/delay_buffer.sv",
    "build/speed_900/source/rtl/farrow_interpolator.sv",
    "build/speed_900/source/rtl/allpass_section.sv",
    "build/speed_900/source/rtl/carrier_rotator.sv",
    "build/speed_900/source/rtl/group_output.sv",
    "build/speed_900/source/rtl/parameter_ramp.sv",
    "build/speed_900/source/rtl/record_queue.sv",
    "build/speed_900/source/rtl/group_config.sv",
    "build/speed_900/source/rtl/channel_group.sv",
    "build/speed_900/source/rtl/input_spine.sv",
    "build/speed_900/source/rtl/epoch_timer.sv",
    "build/speed_900/source/rtl/register_port.sv",
    "build/speed_900/source/rtl/band_combiner.sv",
    "build/speed_900/source/rtl/propagation_emulator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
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
      "build/speed_900/source/model/propagation_model.sv",
      "build/speed_900/source/tb/propagation_emulator_tb.sv"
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
  "model": "build/propagation_emulator_eco1/source/model/propagation_model.sv",
  "macros": [
    "channel_group",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/speed_900/propagation_emulator.func.sdc",
      "constraints/speed_900/propagation_emulator.shift.sdc"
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

{
  "top": "propagation_emulator",
  "files": [
    "build/metal_eco/source/rtl/synchronizer.sv",
    "build/metal_eco/source/rtl/reset_synchronizer.sv",
    "build/metal_eco/source/rtl/clock_gate.sv",
    "build/metal_eco/source/rtl/dual_port_ram.sv",
    "build/metal_eco/source/rtl/single_port_ram.sv",
    "build/metal_eco/source/rtl/sine_table.sv",
    "build/metal_eco/source/rtl/group_input.sv",
    "build/metal_eco/source/rtl/delay_buffer.sv",
    "build/metal_eco/source/rtl/farrow_interpolator.sv",
    "build/metal_eco/source/rtl/allpass_section.sv",
    "build/metal_eco/source/rtl/carrier_rotator.sv",
    "build/metal_eco/source/rtl/group_output.sv",
    "build/metal_eco/source/rtl/parameter_ramp.sv",
    "build/metal_eco/source/rtl/record_queue.sv",
    "build/metal_eco/source/rtl/group_config.sv",
    "build/metal_eco/source/rtl/channel_group.sv",
    "build/metal_eco/source/rtl/input_spine.sv",
    "build/metal_eco/source/rtl/epoch_timer.sv",
    "build/metal_eco/source/rtl/register_port.sv",
    "build/metal_eco/source/rtl/band_combiner.sv",
    "build/metal_eco/source/rtl/propagation_emulator.sv"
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
      "build/metal_eco/source/model/propagation_model.sv",
      "build/metal_eco/source/tb/propagation_emulator_tb.sv"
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

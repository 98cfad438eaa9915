{
  "top": "channel_group",
  "files": [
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
    "build/channel_group_lp1/source/rtl/channel_group.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "propagation_emulator_tb",
    "files": [
      "rtl/synchronizer.sv",
      "rtl/reset_synchronizer.sv",
      "rtl/input_spine.sv",
      "rtl/epoch_timer.sv",
      "rtl/register_port.sv",
      "rtl/band_combiner.sv",
      "rtl/propagation_emulator.sv",
      "model/propagation_model.sv",
      "tb/propagation_emulator_tb.sv"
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
      "+test=races"
    ],
    "instance": "dut.u_group0"
  },
  "spec": "doc/plan.rst",
  "model": "model/propagation_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/channel_group.func.sdc",
      "constraints/channel_group.shift.sdc"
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

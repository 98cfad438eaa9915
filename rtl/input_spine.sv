// West input spine: pin registers and a mid-way stage for every lane and the strobe
module input_spine (
  input  logic         clk,
  input  logic [7:0]   lane_valid,
  input  logic [15:0]  lane_slot,
  input  logic [191:0] lane_sample,
  input  logic         strobe,
  output logic [7:0]   group_valid,
  output logic [15:0]  group_slot,
  output logic [191:0] group_sample,
  output logic [7:0]   group_epoch,
  output logic         strobe_apply
);

  logic [7:0]   pin_valid;
  logic [15:0]  pin_slot;
  logic [191:0] pin_sample;

  // pin registers
  always_ff @(posedge clk) begin
    pin_valid <= lane_valid;
    pin_slot <= lane_slot;
    pin_sample <= lane_sample;
  end

  // mid-way stage
  always_ff @(posedge clk) begin
    group_valid <= pin_valid;
    group_slot <= pin_slot;
    group_sample <= pin_sample;
  end

  // The strobe's pin register is in the epoch timer. Each group gets its own
  // mid-stage copy next to it, because in_epoch is used in its own cycle inside
  // the partition and leaves little time for wire. One more copy serves the
  // epoch timer and the hub.
  always_ff @(posedge clk) begin
    group_epoch <= {8{strobe}};
    strobe_apply <= strobe;
  end

endmodule

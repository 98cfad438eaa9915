// Group input register (G0) and slot counter.
// The slot counter runs on the ungated clock and is forced to slot 0 by the
// strobe. A sample that is not valid or whose tag differs from the counter is
// replaced by zero and reported as an input error while the group runs.
module group_input (
  input  logic        clk,
  input  logic        datapath_clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [1:0]  in_slot,
  input  logic [23:0] in_sample,
  input  logic        in_epoch,
  input  logic        run_m1,
  output logic [1:0]  slot_count,
  output logic [1:0]  slot_m1,
  output logic        sample_valid,
  output logic [1:0]  sample_slot,
  output logic [23:0] sample_data,
  output logic        sample_error
);

  logic       sample_bad;

  // slot counter
  assign slot_m1 = in_epoch ? 2'd0 : slot_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= 2'd0;
    end else begin
      slot_count <= slot_m1 + 2'd1;
    end
  end

  // G0
  assign sample_bad = !in_valid || (in_slot != slot_m1);

  always_ff @(posedge datapath_clk) begin
    if (!run_m1) begin
      sample_valid <= 1'b0;
      sample_error <= 1'b0;
    end else begin
      sample_valid <= 1'b1;
      sample_error <= sample_bad;
    end
  end

  always_ff @(posedge datapath_clk) begin
    sample_slot <= slot_m1;
    sample_data <= sample_bad ? 24'd0 : in_sample;
  end

endmodule

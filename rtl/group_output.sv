// Group output register with the band of each sample
module group_output #(
  parameter int ROTATOR_LATENCY = 4
) (
  input  logic        clk,
  input  logic        clear,
  input  logic        phase_valid,
  input  logic [1:0]  phase_slot,
  input  logic [15:0] rotated_i,
  input  logic [15:0] rotated_q,
  input  logic [7:0]  channel_band,
  output logic        out_valid,
  output logic [1:0]  out_band,
  output logic [31:0] out_sample
);

  // tags wait for the rotator
  logic       tag_valid [ROTATOR_LATENCY];
  logic [1:0] tag_slot [ROTATOR_LATENCY];

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int p = 0; p < ROTATOR_LATENCY; p++) begin
        tag_valid[p] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= phase_valid;
      for (int p = 1; p < ROTATOR_LATENCY; p++) begin
        tag_valid[p] <= tag_valid[p-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_slot[0] <= phase_slot;
    for (int p = 1; p < ROTATOR_LATENCY; p++) begin
      tag_slot[p] <= tag_slot[p-1];
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (clear) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= tag_valid[ROTATOR_LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    out_band <= channel_band[2*tag_slot[ROTATOR_LATENCY-1] +: 2];
    out_sample <= {rotated_i, rotated_q};
  end

endmodule

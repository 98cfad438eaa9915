// Epoch strobe pin register, epoch count and strobe alignment check
module epoch_timer (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       epoch_strobe,
  input  logic       strobe_apply,
  input  logic       misaligned_clear,
  output logic       strobe,
  output logic [7:0] epoch,
  output logic       misaligned
);

  logic [1:0] phase;
  logic       seen;

  // pin register
  always_ff @(posedge clk) begin
    strobe <= epoch_strobe;
  end

  // Counting uses the strobe as it leaves the spine's mid stage, the cycle in
  // which the groups and the hub sample GROUP_RUN. EPOCH then moves at the
  // same edge as the epoch counter of every group.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      epoch <= 8'd0;
    end else if (strobe_apply) begin
      epoch <= epoch + 8'd1;
    end
  end

  // cycles since the last strobe, modulo four
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= 2'd0;
      seen <= 1'b0;
    end else begin
      phase <= strobe_apply ? 2'd1 : phase + 2'd1;
      seen <= seen | strobe_apply;
    end
  end

  // A strobe that sets the flag in the cycle it is cleared wins.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      misaligned <= 1'b0;
    end else if (strobe_apply && seen && phase != 2'd0) begin
      misaligned <= 1'b1;
    end else if (misaligned_clear) begin
      misaligned <= 1'b0;
    end
  end

endmodule

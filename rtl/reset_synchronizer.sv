// Reset synchronizer with a registered copy for logic
module reset_synchronizer (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_n,
  output logic reset_logic_n
);

  logic [2:0] stage;

  // These three are the only non-scan flops of the design, because they need
  // the asynchronous clear. test_mode bypasses them.
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage <= 3'b000;
    end else begin
      stage <= {stage[1:0], 1'b1};
    end
  end

  // reset_n falls with the pin. It gates port outputs and request forwarding,
  // which must stop in the cycle the reset arrives.
  assign reset_n = test_mode ? reset_in_n : stage[2];

  // Logic is reset from this register, one cycle later, and never sees the
  // asynchronous edge.
  always_ff @(posedge clk) begin
    reset_logic_n <= reset_n;
  end

endmodule

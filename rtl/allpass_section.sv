// First-order allpass section for the I and Q samples of four interleaved
// channels. Each visit forms d = sat16(x - y') from the input and the section's
// own output register, multiplies d by the coefficient in two stages and adds
// the channel's last input x' with rounding and saturation, so the recursion
// closes in exactly four registers. A channel that is not live outputs zero and
// stores a zero x', which gives its first live sample x' = y' = 0.
module allpass_section (
  input  logic        clk,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [11:0] coefficient,
  input  logic        in_live,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_live
);

  logic signed [15:0] sample [2];

  logic signed [15:0] difference [2];
  logic        [11:0] coefficient_1;

  logic signed [21:0] upper [2];
  logic signed [15:0] lower [2];

  // Bits 27:10 of a * d, the part that reaches the rounding
  logic signed [17:0] product [2];

  logic signed [15:0] result [2];

  // The last input is needed seven cycles after it arrived, three to follow its
  // own visit through the loop and four more to wait for the channel's next visit.
  logic signed [15:0] last_input [2][7];

  logic        [2:0]  live;

  function automatic logic signed [15:0] sat16(logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -18'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  assign sample[0] = in_i;
  assign sample[1] = in_q;

  // Difference against the last output
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      difference[k] <= sat16(18'(sample[k]) - 18'(result[k]));
    end
    coefficient_1 <= coefficient;
  end

  // Products of the upper (signed) and lower (unsigned) six coefficient bits.
  // The lower product is kept from bit 6 up, because its six low bits carry
  // nothing into bits 10 and above of a * d.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      upper[k] <= 22'(difference[k]) * 22'(signed'(coefficient_1[11:6]));
      lower[k] <= 16'((22'(difference[k]) * 22'(signed'({1'b0, coefficient_1[5:0]}))) >>> 6);
    end
  end

  // Product a * d
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      product[k] <= 18'((upper[k] + 22'(lower[k])) >>> 4);
    end
  end

  // Rounding, add of x' and saturation
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (live[2]) begin
        result[k] <= sat16(18'(signed'(product[k][17:1])) + 18'(product[k][0]) + 18'(last_input[k][6]));
      end else begin
        result[k] <= '0;
      end
    end
  end

  // Last input of each channel
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      last_input[k][0] <= in_live ? sample[k] : '0;
      for (int j = 1; j < 7; j++) begin
        last_input[k][j] <= last_input[k][j-1];
      end
    end
  end

  // Live flag along the loop
  always_ff @(posedge clk) begin
    live <= {live[1:0], in_live};
    out_live <= live[2];
  end

  assign out_i = result[0];
  assign out_q = result[1];

endmodule

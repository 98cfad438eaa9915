// Cubic Lagrange interpolator for the I and Q tap windows at position u
// (unsigned Q1.15). The coefficients are formed six-fold from the taps, the
// polynomial is evaluated in Horner form with one multiply stage for each power
// of u, and the last two stages scale the six-fold sum by 21845 / 2^15 to four
// times the interpolated sample.
module farrow_interpolator (
  input  logic        clk,
  input  logic [47:0] taps_i,
  input  logic [47:0] taps_q,
  input  logic [15:0] position,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  // With 12-bit taps and u below 2 every coefficient and Horner value lies
  // within +-27,700 (c3 within +-16,380), so they are kept in 16 bits (c3 in
  // 15) and each sum is formed modulo 2^16. The scaled result lies within
  // +-21,845 for any 16-bit h0, so the final saturation never acts and is left out.
  logic signed [15:0] tap [2][4];

  logic signed [14:0] c3 [2];
  logic signed [15:0] c2 [2];
  logic signed [15:0] c1 [2];
  logic signed [11:0] x1_1 [2];
  logic        [15:0] position_1;

  logic signed [15:0] h2 [2];
  logic signed [15:0] c1_2 [2];
  logic signed [11:0] x1_2 [2];
  logic        [15:0] position_2;

  logic signed [15:0] h1 [2];
  logic signed [11:0] x1_3 [2];
  logic        [15:0] position_3;

  logic signed [15:0] h0 [2];

  logic signed [22:0] scaled [2];

  logic signed [15:0] result [2];

  // One Horner step, c + ((h * u) >>> 15) modulo 2^16
  function automatic logic signed [15:0] horner(logic signed [15:0] c,
                                                logic signed [15:0] h,
                                                logic        [15:0] u);
    logic signed [30:0] product;
    product = 31'(h) * 31'(signed'({1'b0, u}));
    return c + product[30:15];
  endfunction

  // Tap unpacking
  for (genvar j = 0; j < 4; j++) begin : unpack
    assign tap[0][j] = 16'(signed'(taps_i[12*j +: 12]));
    assign tap[1][j] = 16'(signed'(taps_q[12*j +: 12]));
  end

  // Coefficients
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      c3[k] <= 15'((tap[k][3] - tap[k][0]) + 16'sd3 * (tap[k][1] - tap[k][2]));
      c2[k] <= 16'sd3 * (tap[k][0] + tap[k][2]) - 16'sd6 * tap[k][1];
      c1[k] <= 16'sd6 * tap[k][2] - 16'sd2 * tap[k][0] - 16'sd3 * tap[k][1] - tap[k][3];
      x1_1[k] <= 12'(tap[k][1]);
    end
    position_1 <= position;
  end

  // Horner step for h2
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      h2[k] <= horner(c2[k], 16'(c3[k]), position_1);
      c1_2[k] <= c1[k];
      x1_2[k] <= x1_1[k];
    end
    position_2 <= position_1;
  end

  // Horner step for h1
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      h1[k] <= horner(c1_2[k], h2[k], position_2);
      x1_3[k] <= x1_2[k];
    end
    position_3 <= position_2;
  end

  // Horner step for h0, with c0 = 6 * x1
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      h0[k] <= horner(16'sd6 * 16'(x1_3[k]), h1[k], position_3);
    end
  end

  // Scaling by 21845 = 85 * 257, one factor a stage
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      scaled[k] <= 23'(h0[k]) * 23'sd85;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      result[k] <= 16'(((31'(scaled[k]) <<< 8) + 31'(scaled[k])) >>> 15);
    end
  end

  assign out_i = result[0];
  assign out_q = result[1];

endmodule

// Rotation of the I and Q samples by the carrier phase. The sine and cosine of
// the top ten phase bits are looked up in the first cycle, the rotated sums are
// built in two stages from products with the upper and lower bytes of the sine
// and cosine, and the last cycle rounds, shifts by 15 and saturates.
module carrier_rotator (
  input  logic        clk,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [31:0] phase,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  logic        [9:0]  angle;
  logic signed [15:0] sine_value;
  logic signed [15:0] cosine_value;

  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [15:0] sine;
  logic signed [15:0] cosine;

  // Sums of the products with the upper bytes, and of those with the lower
  // bytes from bit 8 up. Bits 7:0 of the lower sums carry nothing into the
  // rounding, and only bits 31:14 of each rotated sum are kept.
  logic signed [23:0] real_upper;
  logic signed [16:0] real_lower;
  logic signed [23:0] imaginary_upper;
  logic signed [16:0] imaginary_lower;

  logic signed [17:0] real_top;
  logic signed [17:0] imaginary_top;

  logic signed [15:0] result_i;
  logic signed [15:0] result_q;

  function automatic logic signed [15:0] sat16(logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -18'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [24:0] upper_byte(logic signed [15:0] value);
    return 25'(signed'(value[15:8]));
  endfunction

  function automatic logic signed [24:0] lower_byte(logic signed [15:0] value);
    return 25'(signed'({1'b0, value[7:0]}));
  endfunction

  // Table lookup
  assign angle = phase[31:22];

  sine_table u_sine (
    .angle (angle),
    .value (sine_value)
  );

  sine_table u_cosine (
    .angle (angle + 10'd256),
    .value (cosine_value)
  );

  always_ff @(posedge clk) begin
    sample_i <= in_i;
    sample_q <= in_q;
    sine <= sine_value;
    cosine <= cosine_value;
  end

  // Products by byte
  always_ff @(posedge clk) begin
    real_upper <= 24'(25'(sample_i) * upper_byte(cosine) - 25'(sample_q) * upper_byte(sine));
    real_lower <= 17'((25'(sample_i) * lower_byte(cosine) - 25'(sample_q) * lower_byte(sine)) >>> 8);
    imaginary_upper <= 24'(25'(sample_i) * upper_byte(sine) + 25'(sample_q) * upper_byte(cosine));
    imaginary_lower <= 17'((25'(sample_i) * lower_byte(sine) + 25'(sample_q) * lower_byte(cosine)) >>> 8);
  end

  // Rotated sums
  always_ff @(posedge clk) begin
    real_top <= 18'((real_upper + 24'(real_lower)) >>> 6);
    imaginary_top <= 18'((imaginary_upper + 24'(imaginary_lower)) >>> 6);
  end

  // Rounding and saturation
  always_ff @(posedge clk) begin
    result_i <= sat16(18'(signed'(real_top[17:1])) + 18'(real_top[0]));
    result_q <= sat16(18'(signed'(imaginary_top[17:1])) + 18'(imaginary_top[0]));
  end

  assign out_i = result_i;
  assign out_q = result_q;

endmodule

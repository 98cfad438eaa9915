// Two chained allpass sections against the recursion, four channels interleaved
module allpass_section_tb;

  localparam int SECTIONS = 2;
  localparam int CYCLES = 400000;
  localparam int FLUSH = 16;

  logic        clk = 1'b0;

  logic [15:0] data_i [SECTIONS+1];
  logic [15:0] data_q [SECTIONS+1];
  logic        live [SECTIONS+1];
  logic [11:0] coefficient [SECTIONS];

  // Stimulus and expected results by cycle of entry into the first section
  logic [11:0] coefficient_log [CYCLES] [SECTIONS];
  logic [15:0] want_i [CYCLES] [SECTIONS];
  logic [15:0] want_q [CYCLES] [SECTIONS];
  logic        want_live [CYCLES];

  // Model state by section and channel
  longint      last_input_i [SECTIONS][4];
  longint      last_input_q [SECTIONS][4];
  longint      last_output_i [SECTIONS][4];
  longint      last_output_q [SECTIONS][4];

  // Stimulus state by channel
  int          mode [4];
  int          mode_left [4];
  int          live_left [4];
  logic        channel_live [4];
  int          phase_count [4];
  longint      ramp [4];

  int          checks = 0;
  int          errors = 0;
  int          live_checks = 0;
  int          difference_limits = 0;
  int          output_limits = 0;

  for (genvar s = 0; s < SECTIONS; s++) begin : chain
    allpass_section dut (
      .clk         (clk),
      .in_i        (data_i[s]),
      .in_q        (data_q[s]),
      .coefficient (coefficient[s]),
      .in_live     (live[s]),
      .out_i       (data_i[s+1]),
      .out_q       (data_q[s+1]),
      .out_live    (live[s+1])
    );
  end

  always #5 clk = ~clk;

  function automatic longint sat16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic longint section_model(int s, int channel, logic is_live, longint x,
                                           longint a, bit component_q);
    longint last_x = component_q ? last_input_q[s][channel] : last_input_i[s][channel];
    longint last_y = component_q ? last_output_q[s][channel] : last_output_i[s][channel];
    longint d;
    longint y;
    if (is_live) begin
      d = sat16(x - last_y);
      y = sat16(((a * d + 1024) >>> 11) + last_x);
      difference_limits += (d != x - last_y) ? 1 : 0;
      output_limits += (y != ((a * d + 1024) >>> 11) + last_x) ? 1 : 0;
    end else begin
      y = 0;
      x = 0;
    end
    if (component_q) begin
      last_input_q[s][channel] = x;
      last_output_q[s][channel] = y;
    end else begin
      last_input_i[s][channel] = x;
      last_output_i[s][channel] = y;
    end
    return y;
  endfunction

  function automatic logic [11:0] pick_coefficient(int channel, int s);
    case (mode[channel] % 5)
      0: return 12'($urandom);
      1: return 12'h7ff;
      2: return 12'h801;
      3: return 12'h800;
      default: return 12'(ramp[channel] + 64 * s);
    endcase
  endfunction

  function automatic logic [15:0] pick_sample(int channel, bit component_q);
    int period = 1 + (mode[channel] / 5) % 7;
    bit high = ((phase_count[channel] / period) % 2) == 0;
    case ((mode[channel] / 35) % 4)
      0: return 16'($urandom);
      1: return high ? 16'sd32767 : -16'sd32768;
      2: return (high ^ component_q) ? 16'sd16383 : -16'sd16383;
      default: return 16'(signed'(12'($urandom))) <<< 2;
    endcase
  endfunction

  initial begin
    for (int channel = 0; channel < 4; channel++) begin
      mode_left[channel] = 0;
      live_left[channel] = FLUSH;
      channel_live[channel] = 1'b0;
      phase_count[channel] = 0;
      ramp[channel] = 0;
      for (int s = 0; s < SECTIONS; s++) begin
        last_input_i[s][channel] = 0;
        last_input_q[s][channel] = 0;
        last_output_i[s][channel] = 0;
        last_output_q[s][channel] = 0;
      end
    end

    for (int t = 0; t < CYCLES; t++) begin
      automatic int channel = t % 4;
      logic [15:0] x_i;
      logic [15:0] x_q;
      longint y_i;
      longint y_q;

      @(negedge clk);

      // Check the outputs of earlier samples
      for (int s = 0; s < SECTIONS; s++) begin
        automatic int entry = t - 4 * (s + 1);
        if (entry >= 4 * FLUSH) begin
          checks++;
          if (data_i[s+1] !== want_i[entry][s] || data_q[s+1] !== want_q[entry][s]
              || live[s+1] !== want_live[entry]) begin
            errors++;
            if (errors <= 10) begin
              $display("allpass mismatch: section %0d, entry %0d: got %0d %0d live %0b, want %0d %0d live %0b",
                       s, entry, signed'(data_i[s+1]), signed'(data_q[s+1]), live[s+1],
                       signed'(want_i[entry][s]), signed'(want_q[entry][s]), want_live[entry]);
            end
          end
        end
      end

      // Next stimulus for this channel
      if (mode_left[channel] == 0) begin
        mode[channel] = $urandom_range(0, 139);
        mode_left[channel] = $urandom_range(1, 300);
      end
      mode_left[channel]--;
      if (live_left[channel] == 0) begin
        channel_live[channel] = !channel_live[channel] || (t < 4 * FLUSH);
        live_left[channel] = channel_live[channel] ? $urandom_range(1, 2000) : $urandom_range(1, 12);
      end
      live_left[channel]--;
      phase_count[channel]++;
      ramp[channel] += 7;

      x_i = pick_sample(channel, 1'b0);
      x_q = pick_sample(channel, 1'b1);
      for (int s = 0; s < SECTIONS; s++) begin
        coefficient_log[t][s] = pick_coefficient(channel, s);
      end

      // Model
      want_live[t] = channel_live[channel] && (t >= 4 * FLUSH);
      y_i = longint'(signed'(x_i));
      y_q = longint'(signed'(x_q));
      for (int s = 0; s < SECTIONS; s++) begin
        automatic longint a = longint'(signed'(coefficient_log[t][s]));
        y_i = section_model(s, channel, want_live[t], y_i, a, 1'b0);
        y_q = section_model(s, channel, want_live[t], y_q, a, 1'b1);
        want_i[t][s] = 16'(y_i);
        want_q[t][s] = 16'(y_q);
      end
      if (want_live[t]) begin
        live_checks++;
      end

      // Drive, with each section's coefficient following its sample
      data_i[0] = x_i;
      data_q[0] = x_q;
      live[0] = want_live[t];
      for (int s = 0; s < SECTIONS; s++) begin
        coefficient[s] = (t >= 4 * s) ? coefficient_log[t - 4 * s][s] : 12'($urandom);
      end
    end

    $display("allpass_section_tb: %0d checks (%0d live samples, %0d saturated d, %0d saturated y), %0d errors",
             checks, live_checks, difference_limits, output_limits, errors);
    if (errors != 0) begin
      $fatal(1, "allpass_section_tb failed");
    end
    $finish;
  end

endmodule

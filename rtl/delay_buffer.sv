// Per-channel circular sample buffer and tap window.
// Samples are written in pairs, one 64-bit word per pair, and the words of a
// channel alternate between two register files so that two adjacent words can
// be read in one visit. From the delay of each sample we form the target base
// of the window, advance or reload the window, read the two words that hold
// its newest samples, and assemble four taps and the interpolator position.
module delay_buffer (
  input  logic        clk,
  input  logic        run_m1,
  input  logic        clear,
  input  logic [1:0]  slot_m1,
  input  logic        in_epoch,
  input  logic [47:0] delay_strobe,
  input  logic [47:0] delay_steady,
  input  logic        delay_live,
  input  logic        sample_valid,
  input  logic [1:0]  sample_slot,
  input  logic [23:0] sample_data,
  output logic [47:0] taps_i,
  output logic [47:0] taps_q,
  output logic [15:0] position
);

  // instant counters of the incoming sample, n - 1 and min(n, 254)
  logic [7:0] instant_less_one;
  logic [7:0] filled;

  // per-channel window base and valid flag, one register per slot
  logic [7:0] base [4];
  logic [3:0] window_valid;

  // cycle -1: effective delay and read position
  // The delay arrives late in the cycle. Every term that does not depend on
  // it is formed from registers, the clamp and fraction are formed for both
  // arms of the strobe, and each result is prepared for the three cases of
  // the clamp, which chooses last.
  typedef struct packed {
    logic [6:0]  whole;
    logic        low;
    logic        high;
    logic        fraction_nonzero;
    logic [14:0] fraction;
  } delay_terms_t;

  // P = n - Deff: the fraction is the negated delay fraction, with a borrow
  // from the integer part whenever that fraction is not zero.
  function automatic delay_terms_t delay_terms(logic [47:0] delay);
    delay_terms_t terms;
    terms.whole = delay[47:41];
    terms.low = delay[47:43] == 5'd0;
    terms.high = (delay[47:43] == 5'h1F) && (delay[42:41] != 2'd0);
    terms.fraction_nonzero = delay[40:0] != 41'd0;
    terms.fraction = (terms.low || terms.high) ? 15'd0 : (~delay[40:26] + {14'd0, delay[25:0] == 26'd0});
    return terms;
  endfunction

  delay_terms_t terms;
  logic [7:0]   delay_integer;
  logic         clamp_low;
  logic         clamp_high;
  logic         fraction_nonzero;
  logic         fraction_borrow;
  logic [14:0]  fraction;

  assign terms = in_epoch ? delay_terms(delay_strobe) : delay_terms(delay_steady);
  assign delay_integer = {1'b0, terms.whole};
  assign clamp_low = terms.low;
  assign clamp_high = terms.high;
  assign fraction_nonzero = terms.fraction_nonzero;
  assign fraction_borrow = fraction_nonzero && !clamp_low && !clamp_high;
  assign fraction = terms.fraction;

  // target base t = n - 1 - Deff - borrow, and t + 2 for the even memory
  logic [7:0] target_low;
  logic [7:0] target_high;
  logic [7:0] target_plain;
  logic [7:0] target;
  logic [7:0] ahead_low;
  logic [7:0] ahead_high;
  logic [7:0] ahead_plain;
  logic [7:0] ahead;

  assign target_low = instant_less_one - 8'd4;
  assign target_high = instant_less_one - 8'd125;
  assign target_plain = instant_less_one + ~delay_integer + {7'd0, !fraction_nonzero};
  assign ahead_low = instant_less_one - 8'd2;
  assign ahead_high = instant_less_one - 8'd123;
  assign ahead_plain = instant_less_one + 8'd2 + ~delay_integer + {7'd0, !fraction_nonzero};

  always_comb begin
    if (clamp_low) begin
      target = target_low;
      ahead = ahead_low;
    end else if (clamp_high) begin
      target = target_high;
      ahead = ahead_high;
    end else begin
      target = target_plain;
      ahead = ahead_plain;
    end
  end

  // delta = t - b is one of 0 to 3 exactly when Deff + borrow equals
  // n - 1 - b - delta, so it is found by comparing against n - 1 - b - j.
  // The channel's n - 1 - b is the age n - b' of its base at the last visit.
  logic [7:0] gap [1:3];
  logic [7:0] span [5];
  logic [4:0] equal;
  logic [3:0] delta_is;
  logic       advance;
  logic [1:0] step;
  logic       offset;

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      span[j] = gap[3] - 8'(j);
      if (clamp_low) begin
        equal[j] = span[j] == 8'd4;
      end else if (clamp_high) begin
        equal[j] = span[j] == 8'd125;
      end else begin
        equal[j] = span[j] == delay_integer;
      end
    end
    for (int k = 0; k < 4; k++) begin
      delta_is[k] = fraction_borrow ? equal[k+1] : equal[k];
    end
  end

  assign advance = window_valid[3] && (delta_is != 4'd0);

  // The two words read hold samples b'+1 to b'+4. Their addresses are
  // (b'+1)[6:2] in the odd memory and (b'+3)[6:2] in the even one.
  logic [7:0] base_plus [1:5];
  logic [7:0] base_next;
  logic [4:0] address_odd;
  logic [4:0] address_even;

  always_comb begin
    for (int k = 1; k <= 5; k++) begin
      base_plus[k] = base[3] + 8'(k);
    end
  end

  always_comb begin
    if (!advance) begin
      step = 2'd0;
      offset = target[0];
      base_next = {target[7:1], 1'b0};
      address_odd = target[6:2];
      address_even = ahead[6:2];
    end else if (delta_is[0]) begin
      step = 2'd0;
      offset = 1'b0;
      base_next = base[3];
      address_odd = base_plus[1][6:2];
      address_even = base_plus[3][6:2];
    end else if (delta_is[1]) begin
      step = 2'd1;
      offset = 1'b0;
      base_next = base_plus[1];
      address_odd = base_plus[2][6:2];
      address_even = base_plus[4][6:2];
    end else begin
      step = 2'd2;
      offset = delta_is[3];
      base_next = base_plus[2];
      address_odd = base_plus[3][6:2];
      address_even = base_plus[5][6:2];
    end
  end

  // cycle 0 registers
  logic       read_enable;
  logic [6:0] read_address_even;
  logic [6:0] read_address_odd;
  logic [7:0] instant_0;
  logic [7:0] filled_0;
  logic       live_0;
  logic [1:0] step_0;
  logic [15:0] position_0;

  always_ff @(posedge clk) begin
    if (!run_m1) begin
      instant_less_one <= 8'hFF;
      filled <= 8'd0;
    end else if (slot_m1 == 2'd3) begin
      instant_less_one <= instant_less_one + 8'd1;
      if (filled != 8'd254) begin
        filled <= filled + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!run_m1) begin
      window_valid[0] <= 1'b0;
      read_enable <= 1'b0;
      live_0 <= 1'b0;
    end else begin
      window_valid[0] <= delay_live;
      read_enable <= 1'b1;
      live_0 <= delay_live;
    end
    if (clear) begin
      window_valid[3:1] <= 3'd0;
    end else begin
      window_valid[3:1] <= window_valid[2:0];
    end
  end

  always_ff @(posedge clk) begin
    base[0] <= base_next;
    base[1] <= base[0];
    base[2] <= base[1];
    base[3] <= base[2];
    read_address_odd <= {slot_m1, address_odd};
    read_address_even <= {slot_m1, address_even};
    instant_0 <= instant_less_one + 8'd1;
    filled_0 <= filled;
    step_0 <= step;
    position_0 <= {offset, fraction};
  end

  // cycle 0: pair write, the even sample waits four cycles in its own register
  logic [23:0] held [4];
  logic        write_even;
  logic        write_odd;
  logic [6:0]  write_address;
  logic [63:0] write_word;

  always_ff @(posedge clk) begin
    held[0] <= sample_data;
    held[1] <= held[0];
    held[2] <= held[1];
    held[3] <= held[2];
  end

  assign write_even = sample_valid && instant_0[0] && !instant_0[1];
  assign write_odd = sample_valid && instant_0[0] && instant_0[1];
  assign write_address = {sample_slot, instant_0[6:2]};
  assign write_word = {16'd0, sample_data, held[3]};

  logic [63:0] memory_even;
  logic [63:0] memory_odd;

  dual_port_ram u_even (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address_even),
    .read_data     (memory_even),
    .write_enable  (write_even),
    .write_address (write_address),
    .write_data    (write_word)
  );

  dual_port_ram u_odd (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address_odd),
    .read_data     (memory_odd),
    .write_enable  (write_odd),
    .write_address (write_address),
    .write_data    (write_word)
  );

  // cycle 0: sample age of each tap against the samples written since start
  logic [7:0] age;
  logic [3:0] tap_written;

  assign age = instant_0 - base[0];

  always_ff @(posedge clk) begin
    gap[1] <= age;
    gap[2] <= gap[1];
    gap[3] <= gap[2];
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      tap_written[k] = (age - 8'(k)) <= filled_0;
    end
  end

  // cycles 1 and 2
  logic        live_1;
  logic        live_2;
  logic [1:0]  step_1;
  logic [1:0]  step_2;
  logic [15:0] position_1;
  logic [15:0] position_2;
  logic [3:0]  tap_written_1;
  logic [3:0]  tap_written_2;
  logic [63:0] word_even_2;
  logic [63:0] word_odd_2;

  always_ff @(posedge clk) begin
    if (clear) begin
      live_1 <= 1'b0;
      live_2 <= 1'b0;
    end else begin
      live_1 <= live_0;
      live_2 <= live_1;
    end
  end

  always_ff @(posedge clk) begin
    step_1 <= step_0;
    step_2 <= step_1;
    position_1 <= position_0;
    position_2 <= position_1;
    tap_written_1 <= tap_written;
    tap_written_2 <= tap_written_1;
    word_even_2 <= memory_even;
    word_odd_2 <= memory_odd;
  end

  // cycle 2: tap assembly
  // The window ring keeps taps x0 to x2 of each channel, as only these can
  // become x0 of the next visit; x0 of an odd base comes from there.
  logic [23:0] window [3][3];
  logic        base_odd;
  logic        word_first_odd;
  logic [63:0] word_low;
  logic [63:0] word_high;
  logic [23:0] window_tap;
  logic [23:0] tap_select [4];
  logic [23:0] tap [4];
  logic [23:0] tap_reg [4];
  logic [15:0] position_reg;

  assign base_odd = base[2][0];
  assign word_first_odd = base[2][1] ^ base[2][0];
  assign word_low = word_first_odd ? word_odd_2 : word_even_2;
  assign word_high = word_first_odd ? word_even_2 : word_odd_2;

  always_comb begin
    case (step_2)
      2'd0:    window_tap = window[2][0];
      2'd1:    window_tap = window[2][1];
      default: window_tap = window[2][2];
    endcase
    if (base_odd) begin
      tap_select[0] = window_tap;
      tap_select[1] = word_low[23:0];
      tap_select[2] = word_low[47:24];
      tap_select[3] = word_high[23:0];
    end else begin
      tap_select[0] = word_low[23:0];
      tap_select[1] = word_low[47:24];
      tap_select[2] = word_high[23:0];
      tap_select[3] = word_high[47:24];
    end
  end

  // Zero taps come from a constant arm, so that unknown memory contents never
  // pass a channel that is not live in simulation.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      tap[k] = (live_2 && tap_written_2[k]) ? tap_select[k] : 24'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      tap_reg[k] <= tap[k];
    end
    position_reg <= live_2 ? position_2 : 16'd0;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      window[0][k] <= tap_reg[k];
      window[1][k] <= window[0][k];
      window[2][k] <= window[1][k];
    end
  end

  // outputs, cycle 3
  assign taps_i = {tap_reg[3][23:12], tap_reg[2][23:12], tap_reg[1][23:12], tap_reg[0][23:12]};
  assign taps_q = {tap_reg[3][11:0], tap_reg[2][11:0], tap_reg[1][11:0], tap_reg[0][11:0]};
  assign position = position_reg;

endmodule

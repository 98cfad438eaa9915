// Bit-exact reference model of the propagation emulator
package propagation_model;

  localparam int GROUPS = 8;
  localparam int SLOTS = 4;
  localparam int CHANNELS = 32;
  localparam int BANDS = 3;
  localparam int RECORD_SLOTS = 16;
  localparam int MAX_SECTIONS = 3;

  // Saturation and field helpers

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic int sat16(longint value);
    return int'(saturate(value, 16));
  endfunction

  function automatic int sat18(longint value);
    return int'(saturate(value, 18));
  endfunction

  function automatic int sample_i(logic [23:0] sample);
    return int'($signed(sample[23:12]));
  endfunction

  function automatic int sample_q(logic [23:0] sample);
    return int'($signed(sample[11:0]));
  endfunction

  // Parameter ramps

  function automatic logic [47:0] delay_at(logic [47:0] start, logic [31:0] rate, longint k);
    logic [47:0] step;
    step = {{16{rate[31]}}, rate};
    return start + 48'(k) * step;
  endfunction

  function automatic logic [31:0] phase_at(logic [31:0] start, logic [31:0] rate, longint k);
    return start + 32'(k) * rate;
  endfunction

  function automatic int coefficient_at(logic [15:0] start, logic [15:0] rate, longint k);
    logic [31:0] accumulator;
    accumulator = {start, 16'h0000} + 32'(k) * {{16{rate[15]}}, rate};
    return int'($signed(accumulator[31:20]));
  endfunction

  // Delay clamp and read position

  function automatic logic [47:0] effective_delay(logic [47:0] delay);
    if (delay[47:41] < 7'd4) return {7'd4, 41'd0};
    if (delay[47:41] >= 7'd125) return {7'd125, 41'd0};
    return delay;
  endfunction

  function automatic logic [48:0] read_position(longint n, logic [47:0] delay);
    logic [48:0] whole;
    whole = {n[7:0], 41'd0};
    return whole - {1'b0, effective_delay(delay)};
  endfunction

  // Cubic Farrow interpolator, result four times the sample

  function automatic int farrow(longint x0, longint x1, longint x2, longint x3, longint u);
    longint c3;
    longint c2;
    longint c1;
    longint c0;
    longint h2;
    longint h1;
    longint h0;
    c3 = (x3 - x0) + 3 * (x1 - x2);
    c2 = 3 * (x0 + x2) - 6 * x1;
    c1 = 6 * x2 - 2 * x0 - 3 * x1 - x3;
    c0 = 6 * x1;
    h2 = c2 + ((c3 * u) >>> 15);
    h1 = c1 + ((h2 * u) >>> 15);
    h0 = c0 + ((h1 * u) >>> 15);
    return sat16((h0 * 21845) >>> 15);
  endfunction

  // First-order allpass section

  function automatic int allpass(int x, int x_previous, int y_previous, int a);
    longint difference;
    difference = longint'(sat16(longint'(x) - longint'(y_previous)));
    return sat16(((longint'(a) * difference + 1024) >>> 11) + longint'(x_previous));
  endfunction

  // Sine table and carrier rotator

  function automatic int sine_entry(int j);
    real angle;
    angle = 2.0 * 3.14159265358979323846 * real'(j) / 1024.0;
    return int'(32767.0 * $sin(angle));
  endfunction

  int sine_values [257];
  bit sine_ready = 0;

  function automatic int sine(int q);
    int r;
    if (!sine_ready) begin
      for (int j = 0; j <= 256; j++) sine_values[j] = sine_entry(j);
      sine_ready = 1;
    end
    r = q & 255;
    case ((q >> 8) & 3)
      0: return sine_values[r];
      1: return sine_values[256 - r];
      2: return -sine_values[r];
      default: return -sine_values[256 - r];
    endcase
  endfunction

  function automatic int cosine(int q);
    return sine((q + 256) & 1023);
  endfunction

  function automatic void rotate(int i_in, int q_in, logic [31:0] phase, output int i_out, output int q_out);
    int q;
    longint s;
    longint c;
    q = int'(phase[31:22]);
    s = longint'(sine(q));
    c = longint'(cosine(q));
    i_out = sat16((longint'(i_in) * c - longint'(q_in) * s + 16384) >>> 15);
    q_out = sat16((longint'(i_in) * s + longint'(q_in) * c + 16384) >>> 15);
  endfunction

  // Band scaling

  function automatic int band_scale(longint sum);
    return sat18(sum >>> 2);
  endfunction

  // Record words

  function automatic logic [7:0] record_tag(logic [63:0] word0);
    return word0[55:48];
  endfunction

  function automatic logic [255:0] record_words(logic [7:0] tag, logic [47:0] delay_start,
                                                logic [31:0] delay_rate, logic [31:0] phase_start,
                                                logic [31:0] phase_rate, logic [47:0] coef_start,
                                                logic [47:0] coef_rate);
    logic [63:0] word [4];
    word[0] = {8'h00, tag, delay_start};
    word[1] = {phase_start, delay_rate};
    word[2] = {coef_rate[15:0], coef_start[15:0], phase_rate};
    word[3] = {coef_rate[47:32], coef_start[47:32], coef_rate[31:16], coef_start[31:16]};
    return {word[3], word[2], word[1], word[0]};
  endfunction

  // State of the 32 channels, the record queues and the registers
  class emulator_model;

    int sections;

    // top
    logic [7:0] group_run;
    logic [7:0] epoch;
    bit strobe_misaligned;
    bit strobe_seen;
    longint last_strobe_cycle;
    bit band_started;

    // groups
    bit running [GROUPS];
    longint sample_count [GROUPS];
    logic [7:0] channel_band [GROUPS];
    logic [31:0] record_lo [GROUPS];
    logic [31:0] record_hi [GROUPS];
    logic [63:0] memory [GROUPS][256];
    bit complete [GROUPS][SLOTS][RECORD_SLOTS];
    bit staged [GROUPS][SLOTS];
    logic [63:0] staged_word [GROUPS][SLOTS][4];
    logic [3:0] underflow [GROUPS];
    logic [3:0] underflow_known [GROUPS];
    bit input_error [GROUPS];

    // channels
    bit live [CHANNELS];
    longint k [CHANNELS];
    logic [47:0] delay_start [CHANNELS];
    logic [31:0] delay_rate [CHANNELS];
    logic [31:0] phase_start [CHANNELS];
    logic [31:0] phase_rate [CHANNELS];
    logic [15:0] coef_start [CHANNELS][MAX_SECTIONS];
    logic [15:0] coef_rate [CHANNELS][MAX_SECTIONS];
    bit window_valid [CHANNELS];
    logic [7:0] window_base [CHANNELS];
    int history_i [CHANNELS][256];
    int history_q [CHANNELS][256];
    bit allpass_primed [CHANNELS];
    int allpass_x_i [CHANNELS][MAX_SECTIONS];
    int allpass_y_i [CHANNELS][MAX_SECTIONS];
    int allpass_x_q [CHANNELS][MAX_SECTIONS];
    int allpass_y_q [CHANNELS][MAX_SECTIONS];

    // one instant in and out
    logic [23:0] input_sample [GROUPS][SLOTS];
    bit input_accepted [GROUPS][SLOTS];
    int output_i [CHANNELS];
    int output_q [CHANNELS];
    int band_i [BANDS];
    int band_q [BANDS];
    longint instants;
    longint instant_number;
    longint instant_cycle;
    logic [CHANNELS-1:0] live_mask;

    function new(int allpass_sections);
      sections = allpass_sections;
      for (int g = 0; g < GROUPS; g++)
        for (int a = 0; a < 256; a++) memory[g][a] = '0;
      core_reset();
    endfunction

    // Core reset clears all but the record memory contents
    function void core_reset();
      group_run = '0;
      epoch = '0;
      strobe_misaligned = 0;
      strobe_seen = 0;
      last_strobe_cycle = 0;
      band_started = 0;
      instants = 0;
      instant_number = 0;
      instant_cycle = 0;
      live_mask = '0;
      for (int g = 0; g < GROUPS; g++) begin
        running[g] = 0;
        sample_count[g] = 0;
        channel_band[g] = '0;
        record_lo[g] = '0;
        record_hi[g] = '0;
        underflow[g] = '0;
        underflow_known[g] = '1;
        input_error[g] = 0;
        for (int s = 0; s < SLOTS; s++) begin
          staged[g][s] = 0;
          for (int w = 0; w < 4; w++) staged_word[g][s][w] = '0;
          for (int r = 0; r < RECORD_SLOTS; r++) complete[g][s][r] = 0;
          input_sample[g][s] = '0;
          input_accepted[g][s] = 0;
        end
      end
      for (int c = 0; c < CHANNELS; c++) begin
        live[c] = 0;
        k[c] = 0;
        delay_start[c] = '0;
        delay_rate[c] = '0;
        phase_start[c] = '0;
        phase_rate[c] = '0;
        window_valid[c] = 0;
        window_base[c] = '0;
        allpass_primed[c] = 0;
        output_i[c] = 0;
        output_q[c] = 0;
        for (int s = 0; s < MAX_SECTIONS; s++) begin
          coef_start[c][s] = '0;
          coef_rate[c][s] = '0;
          allpass_x_i[c][s] = 0;
          allpass_y_i[c][s] = 0;
          allpass_x_q[c][s] = 0;
          allpass_y_q[c][s] = 0;
        end
        for (int j = 0; j < 256; j++) begin
          history_i[c][j] = 0;
          history_q[c][j] = 0;
        end
      end
      for (int b = 0; b < BANDS; b++) begin
        band_i[b] = 0;
        band_q[b] = 0;
      end
    endfunction

    // Record queue

    function void prefetch(int g);
      logic [7:0] next;
      int slot;
      logic [63:0] word [4];
      next = epoch + 8'd1;
      slot = int'(next[3:0]);
      for (int s = 0; s < SLOTS; s++) begin
        if (!staged[g][s] && complete[g][s][slot]) begin
          for (int w = 0; w < 4; w++) word[w] = memory[g][s * 64 + slot * 4 + w];
          complete[g][s][slot] = 0;
          if (record_tag(word[0]) == next) begin
            staged[g][s] = 1;
            for (int w = 0; w < 4; w++) staged_word[g][s][w] = word[w];
          end
        end
      end
    endfunction

    function void switch_record(int g, int s);
      int c;
      c = g * SLOTS + s;
      delay_start[c] = staged_word[g][s][0][47:0];
      delay_rate[c] = staged_word[g][s][1][31:0];
      phase_start[c] = staged_word[g][s][1][63:32];
      phase_rate[c] = staged_word[g][s][2][31:0];
      coef_start[c][0] = staged_word[g][s][2][47:32];
      coef_rate[c][0] = staged_word[g][s][2][63:48];
      coef_start[c][1] = staged_word[g][s][3][15:0];
      coef_rate[c][1] = staged_word[g][s][3][31:16];
      coef_start[c][2] = staged_word[g][s][3][47:32];
      coef_rate[c][2] = staged_word[g][s][3][63:48];
      k[c] = 0;
      staged[g][s] = 0;
    endfunction

    // Strobe at a slot-0 cycle
    function void strobe(longint cycle);
      bit started;
      bit switched;
      bit was_live;
      int c;
      if (strobe_seen && ((cycle - last_strobe_cycle) % 4 != 0)) strobe_misaligned = 1;
      strobe_seen = 1;
      last_strobe_cycle = cycle;
      band_started = 1;
      epoch = epoch + 8'd1;
      for (int g = 0; g < GROUPS; g++) begin
        started = group_run[g] && !running[g];
        for (int s = 0; s < SLOTS; s++) begin
          c = g * SLOTS + s;
          switched = staged[g][s];
          if (switched) begin
            switch_record(g, s);
          end else begin
            underflow[g][s] = 1'b1;
            // underflow of a group that is stopped at this strobe is left open
            if (!group_run[g]) underflow_known[g][s] = 1'b0;
          end
          was_live = live[c];
          live[c] = group_run[g] && ((running[g] && was_live) || switched);
          if (live[c] && !(was_live && running[g])) begin
            allpass_primed[c] = 0;
            window_valid[c] = 0;
          end
        end
        if (started) sample_count[g] = 0;
        running[g] = group_run[g];
      end
      for (int g = 0; g < GROUPS; g++) prefetch(g);
    endfunction

    // One channel sample of a live channel
    function void channel_sample(int g, int s, longint n);
      int c;
      logic [47:0] delay;
      logic [48:0] position;
      logic [7:0] index;
      logic [7:0] target;
      logic [7:0] delta;
      logic [7:0] base;
      logic [7:0] tap;
      logic [7:0] distance;
      logic [7:0] offset;
      int fraction;
      int u;
      int count;
      int x_i [4];
      int x_q [4];
      int value_i;
      int value_q;
      int next_i;
      int next_q;
      int a;
      c = g * SLOTS + s;
      delay = delay_at(delay_start[c], delay_rate[c], k[c]);
      position = read_position(n, delay);
      index = position[48:41];
      fraction = int'(position[40:26]);
      target = index - 8'd1;
      delta = target - window_base[c];
      if (window_valid[c] && delta <= 8'd3) begin
        base = window_base[c] + ((delta < 8'd2) ? delta : 8'd2);
      end else begin
        base = {target[7:1], 1'b0};
      end
      window_base[c] = base;
      window_valid[c] = 1;
      offset = target - base;
      u = int'(offset) * 32768 + fraction;

      count = (n + 1 > 255) ? 255 : int'(n + 1);
      for (int q = 0; q < 4; q++) begin
        tap = base + 8'(q);
        distance = n[7:0] - tap;
        if (int'(distance) < count) begin
          x_i[q] = history_i[c][tap];
          x_q[q] = history_q[c][tap];
        end else begin
          x_i[q] = 0;
          x_q[q] = 0;
        end
      end
      value_i = farrow(longint'(x_i[0]), longint'(x_i[1]), longint'(x_i[2]), longint'(x_i[3]), longint'(u));
      value_q = farrow(longint'(x_q[0]), longint'(x_q[1]), longint'(x_q[2]), longint'(x_q[3]), longint'(u));

      if (!allpass_primed[c]) begin
        for (int section = 0; section < MAX_SECTIONS; section++) begin
          allpass_x_i[c][section] = 0;
          allpass_y_i[c][section] = 0;
          allpass_x_q[c][section] = 0;
          allpass_y_q[c][section] = 0;
        end
        allpass_primed[c] = 1;
      end
      for (int section = 0; section < sections; section++) begin
        a = coefficient_at(coef_start[c][section], coef_rate[c][section], k[c]);
        next_i = allpass(value_i, allpass_x_i[c][section], allpass_y_i[c][section], a);
        next_q = allpass(value_q, allpass_x_q[c][section], allpass_y_q[c][section], a);
        allpass_x_i[c][section] = value_i;
        allpass_y_i[c][section] = next_i;
        allpass_x_q[c][section] = value_q;
        allpass_y_q[c][section] = next_q;
        value_i = next_i;
        value_q = next_q;
      end

      rotate(value_i, value_q, phase_at(phase_start[c], phase_rate[c], k[c]), output_i[c], output_q[c]);
      k[c] = k[c] + 1;
    endfunction

    // One instant of all lanes; returns 1 when a band output is due for it
    // One instant of all lanes, whose slot-0 sample is at the pins in the
    // given cycle; returns 1 when its band sums are due at the outputs
    function bit instant(longint cycle);
      longint sum_i [BANDS];
      longint sum_q [BANDS];
      int c;
      int band;
      longint n;
      for (int b = 0; b < BANDS; b++) begin
        sum_i[b] = 0;
        sum_q[b] = 0;
      end
      for (int g = 0; g < GROUPS; g++) begin
        n = sample_count[g];
        for (int s = 0; s < SLOTS; s++) begin
          c = g * SLOTS + s;
          output_i[c] = 0;
          output_q[c] = 0;
          // a stopped group's input register is held in reset with the rest of its datapath
          if (running[g] && !input_accepted[g][s]) input_error[g] = 1;
          if (running[g]) begin
            history_i[c][n[7:0]] = input_accepted[g][s] ? sample_i(input_sample[g][s]) : 0;
            history_q[c][n[7:0]] = input_accepted[g][s] ? sample_q(input_sample[g][s]) : 0;
            if (live[c]) begin
              channel_sample(g, s, n);
            end else begin
              window_valid[c] = 0;
              allpass_primed[c] = 0;
            end
            band = int'(channel_band[g][2 * s +: 2]);
            if (band < BANDS) begin
              sum_i[band] += longint'(output_i[c]);
              sum_q[band] += longint'(output_q[c]);
            end
          end
          live_mask[c] = live[c];
        end
        if (running[g]) sample_count[g] = n + 1;
      end
      for (int b = 0; b < BANDS; b++) begin
        band_i[b] = band_scale(sum_i[b]);
        band_q[b] = band_scale(sum_q[b]);
      end
      instant_number = instants;
      instant_cycle = cycle;
      instants++;
      return band_started;
    endfunction

    function logic [107:0] band_word();
      logic [107:0] word;
      for (int b = 0; b < BANDS; b++) begin
        word[36 * b + 18 +: 18] = 18'(band_i[b]);
        word[36 * b +: 18] = 18'(band_q[b]);
      end
      return word;
    endfunction

    // Register port, at the execution of an access

    function void register_write(logic [15:0] address, logic [31:0] data);
      int target;
      logic [11:0] offset;
      int g;
      logic [7:0] location;
      int s;
      int slot;
      int word;
      target = int'(address[15:12]);
      offset = {address[11:2], 2'b00};
      if (target == 8) begin
        case (offset)
          12'h004: group_run = data[7:0];
          12'h00C: if (data[0]) strobe_misaligned = 0;
          default: ;
        endcase
      end else if (target < 8) begin
        g = target;
        case (offset)
          12'h000: record_lo[g] = data;
          12'h004: record_hi[g] = data;
          12'h008: begin
            location = data[7:0];
            s = int'(location[7:6]);
            slot = int'(location[5:2]);
            word = int'(location[1:0]);
            if (data[8]) begin
              {record_hi[g], record_lo[g]} = memory[g][location];
            end else begin
              memory[g][location] = {record_hi[g], record_lo[g]};
              complete[g][s][slot] = (word == 3);
              prefetch(g);
            end
          end
          12'h00C: channel_band[g] = data[7:0];
          12'h010: begin
            underflow[g] = underflow[g] & ~data[3:0];
            underflow_known[g] = underflow_known[g] | data[3:0];
            if (data[4]) input_error[g] = 0;
          end
          default: ;
        endcase
      end
    endfunction

    function void register_read(logic [15:0] address, output logic [31:0] value, output logic [31:0] mask);
      int target;
      logic [11:0] offset;
      int g;
      logic [7:0] running_bits;
      logic [3:0] live_bits;
      target = int'(address[15:12]);
      offset = {address[11:2], 2'b00};
      value = '0;
      mask = '1;
      for (int j = 0; j < GROUPS; j++) running_bits[j] = running[j];
      if (target == 8) begin
        case (offset)
          12'h000: value = {24'h50454D, 4'(sections), 4'h1};
          12'h004: value = {24'h0, group_run};
          12'h008: value = {24'h0, epoch};
          12'h00C: value = {16'h0, running_bits, 7'h0, strobe_misaligned};
          default: ;
        endcase
      end else if (target < 8) begin
        g = target;
        for (int s = 0; s < SLOTS; s++) live_bits[s] = live[g * SLOTS + s];
        case (offset)
          12'h000: value = record_lo[g];
          12'h004: value = record_hi[g];
          12'h008: mask = '0;
          12'h00C: value = {24'h0, channel_band[g]};
          12'h010: begin
            value = {19'h0, running[g], live_bits, 3'h0, input_error[g], underflow[g]};
            mask = {28'hFFF_FFFF, underflow_known[g]};
          end
          12'h014: value = {24'h0, epoch};
          12'h018, 12'h01C: begin
            for (int half = 0; half < 2; half++)
              for (int r = 0; r < RECORD_SLOTS; r++)
                value[16 * half + r] = complete[g][(offset == 12'h018 ? 0 : 2) + half][r];
          end
          default: ;
        endcase
      end
    endfunction

  endclass

endpackage

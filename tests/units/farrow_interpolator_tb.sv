// Farrow interpolator against the Horner formula
module farrow_interpolator_tb;

  localparam int LATENCY = 6;
  localparam int RANDOM_CYCLES = 200000;

  logic        clk = 1'b0;
  logic [47:0] taps_i;
  logic [47:0] taps_q;
  logic [15:0] position;
  logic [15:0] out_i;
  logic [15:0] out_q;

  logic [15:0] expected_i [$];
  logic [15:0] expected_q [$];
  int          checks = 0;
  int          errors = 0;

  farrow_interpolator dut (
    .clk      (clk),
    .taps_i   (taps_i),
    .taps_q   (taps_q),
    .position (position),
    .out_i    (out_i),
    .out_q    (out_q)
  );

  always #5 clk = ~clk;

  function automatic longint sat16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic longint tap(logic [47:0] taps, int j);
    return longint'(signed'(taps[12*j +: 12]));
  endfunction

  function automatic logic [15:0] reference(logic [47:0] taps, logic [15:0] u_bits);
    longint x0 = tap(taps, 0);
    longint x1 = tap(taps, 1);
    longint x2 = tap(taps, 2);
    longint x3 = tap(taps, 3);
    longint u = longint'(u_bits);
    longint c3 = (x3 - x0) + 3 * (x1 - x2);
    longint c2 = 3 * (x0 + x2) - 6 * x1;
    longint c1 = 6 * x2 - 2 * x0 - 3 * x1 - x3;
    longint c0 = 6 * x1;
    longint h2 = c2 + ((c3 * u) >>> 15);
    longint h1 = c1 + ((h2 * u) >>> 15);
    longint h0 = c0 + ((h1 * u) >>> 15);
    return 16'(sat16((h0 * 21845) >>> 15));
  endfunction

  // Drive one window on the falling edge and check the output due now
  task automatic step(logic [47:0] window_i, logic [47:0] window_q, logic [15:0] u);
    @(negedge clk);
    if (expected_i.size() == LATENCY) begin
      logic [15:0] want_i = expected_i.pop_front();
      logic [15:0] want_q = expected_q.pop_front();
      checks++;
      if (out_i !== want_i || out_q !== want_q) begin
        errors++;
        if (errors <= 10) begin
          $display("farrow mismatch at %0t: got %0d %0d, want %0d %0d", $time,
                   signed'(out_i), signed'(out_q), signed'(want_i), signed'(want_q));
        end
      end
    end
    taps_i = window_i;
    taps_q = window_q;
    position = u;
    expected_i.push_back(reference(window_i, u));
    expected_q.push_back(reference(window_q, u));
  endtask

  function automatic logic [11:0] corner_tap(int pick);
    return pick[0] ? 12'h7ff : 12'h800;
  endfunction

  function automatic logic [47:0] random_window(int style);
    logic [47:0] window;
    for (int j = 0; j < 4; j++) begin
      case (style)
        0: window[12*j +: 12] = 12'($urandom);
        1: window[12*j +: 12] = corner_tap($urandom);
        2: window[12*j +: 12] = 12'($urandom_range(0, 15)) - 12'd8;
        default: window[12*j +: 12] = ($urandom_range(0, 1) != 0) ? 12'h7ff : 12'($urandom);
      endcase
    end
    return window;
  endfunction

  function automatic logic [15:0] random_position();
    case ($urandom_range(0, 7))
      0: return 16'd0;
      1: return 16'hffff;
      2: return 16'd32767 + 16'($urandom_range(0, 2));
      3: return 16'($urandom_range(0, 3));
      4: return 16'hffff - 16'($urandom_range(0, 3));
      default: return 16'($urandom);
    endcase
  endfunction

  localparam logic [15:0] EDGES [8] = '{16'd0, 16'd1, 16'd16384, 16'd32767,
                                        16'd32768, 16'd49152, 16'd65534, 16'd65535};

  initial begin
    // Full-scale windows at the position edges
    for (int corner = 0; corner < 16; corner++) begin
      logic [47:0] window;
      for (int j = 0; j < 4; j++) begin
        window[12*j +: 12] = corner_tap(corner >> j);
      end
      for (int e = 0; e < 8; e++) begin
        step(window, ~window, EDGES[e]);
      end
      for (int u = 0; u < 65536; u += 251) begin
        step(window, window, 16'(u));
      end
    end

    // Random windows
    for (int n = 0; n < RANDOM_CYCLES; n++) begin
      step(random_window($urandom_range(0, 3)), random_window($urandom_range(0, 3)), random_position());
    end

    // Drain
    for (int n = 0; n < LATENCY; n++) begin
      step('0, '0, '0);
    end

    $display("farrow_interpolator_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "farrow_interpolator_tb failed");
    end
    $finish;
  end

endmodule

// Carrier rotator against the rotation formula and a table from $sin
module carrier_rotator_tb;

  localparam int LATENCY = 4;
  localparam int RANDOM_CYCLES = 200000;

  logic        clk = 1'b0;
  logic [15:0] in_i;
  logic [15:0] in_q;
  logic [31:0] phase;
  logic [15:0] out_i;
  logic [15:0] out_q;

  longint      table_value [257];
  logic [15:0] expected_i [$];
  logic [15:0] expected_q [$];
  int          checks = 0;
  int          errors = 0;
  int          limits = 0;

  carrier_rotator dut (
    .clk   (clk),
    .in_i  (in_i),
    .in_q  (in_q),
    .phase (phase),
    .out_i (out_i),
    .out_q (out_q)
  );

  always #5 clk = ~clk;

  function automatic longint sat16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic longint sine(int q);
    int quadrant = (q >> 8) & 3;
    int r = q & 255;
    case (quadrant)
      0: return table_value[r];
      1: return table_value[256 - r];
      2: return -table_value[r];
      default: return -table_value[256 - r];
    endcase
  endfunction

  task automatic step(logic [15:0] sample_i, logic [15:0] sample_q, logic [31:0] angle);
    int q = int'(angle[31:22]);
    longint s = sine(q);
    longint c = sine((q + 256) % 1024);
    longint i = longint'(signed'(sample_i));
    longint v = longint'(signed'(sample_q));
    longint rotated_i = (i * c - v * s + 16384) >>> 15;
    longint rotated_q = (i * s + v * c + 16384) >>> 15;
    @(negedge clk);
    if (expected_i.size() == LATENCY) begin
      logic [15:0] want_i = expected_i.pop_front();
      logic [15:0] want_q = expected_q.pop_front();
      checks++;
      if (out_i !== want_i || out_q !== want_q) begin
        errors++;
        if (errors <= 10) begin
          $display("rotator mismatch at %0t: got %0d %0d, want %0d %0d", $time,
                   signed'(out_i), signed'(out_q), signed'(want_i), signed'(want_q));
        end
      end
    end
    in_i = sample_i;
    in_q = sample_q;
    phase = angle;
    limits += (sat16(rotated_i) != rotated_i || sat16(rotated_q) != rotated_q) ? 1 : 0;
    expected_i.push_back(16'(sat16(rotated_i)));
    expected_q.push_back(16'(sat16(rotated_q)));
  endtask

  function automatic logic [15:0] random_sample();
    case ($urandom_range(0, 5))
      0: return 16'h7fff;
      1: return 16'h8000;
      2: return 16'h8001;
      3: return 16'(signed'(12'($urandom))) <<< 2;
      default: return 16'($urandom);
    endcase
  endfunction

  localparam logic [15:0] FULL_SCALE [4] = '{16'h7fff, 16'h8000, 16'h8001, 16'h0000};

  initial begin
    for (int j = 0; j <= 256; j++) begin
      table_value[j] = longint'($floor(32767.0 * $sin(2.0 * 3.141592653589793 * j / 1024.0) + 0.5));
    end

    // Every angle with full-scale and random samples, low phase bits random
    for (int q = 0; q < 1024; q++) begin
      for (int a = 0; a < 4; a++) begin
        for (int b = 0; b < 4; b++) begin
          step(FULL_SCALE[a], FULL_SCALE[b], {10'(q), 22'($urandom)});
        end
      end
      step(16'($urandom), 16'($urandom), {10'(q), 22'h3fffff});
      step(16'($urandom), 16'($urandom), {10'(q), 22'h000000});
    end

    // Quadrant edges and random phases
    for (int n = 0; n < RANDOM_CYCLES; n++) begin
      logic [9:0] q;
      case ($urandom_range(0, 3))
        0: q = 10'(256 * $urandom_range(0, 3)) + 10'($urandom_range(0, 2)) - 10'd1;
        default: q = 10'($urandom);
      endcase
      step(random_sample(), random_sample(), {q, 22'($urandom)});
    end

    // Drain
    for (int n = 0; n < LATENCY; n++) begin
      step('0, '0, '0);
    end

    $display("carrier_rotator_tb: %0d checks (%0d saturated), %0d errors", checks, limits, errors);
    if (errors != 0) begin
      $fatal(1, "carrier_rotator_tb failed");
    end
    $finish;
  end

endmodule

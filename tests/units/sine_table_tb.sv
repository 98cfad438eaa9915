// Sine table at every angle against the folded, rounded sine
module sine_table_tb;

  logic [9:0]  angle;
  logic [15:0] value;
  longint      table_value [257];
  int          errors = 0;

  sine_table dut (
    .angle (angle),
    .value (value)
  );

  initial begin
    for (int j = 0; j <= 256; j++) begin
      table_value[j] = longint'($floor(32767.0 * $sin(2.0 * 3.141592653589793 * j / 1024.0) + 0.5));
    end

    for (int q = 0; q < 1024; q++) begin
      automatic int r = q % 256;
      automatic longint want;
      case (q / 256)
        0: want = table_value[r];
        1: want = table_value[256 - r];
        2: want = -table_value[r];
        default: want = -table_value[256 - r];
      endcase
      angle = 10'(q);
      #1;
      if (value !== 16'(want)) begin
        errors++;
        if (errors <= 10) begin
          $display("sine table mismatch at angle %0d: got %0d, want %0d", q, signed'(value), want);
        end
      end
    end

    $display("sine_table_tb: 1024 checks, %0d errors", errors);
    if (errors != 0) begin
      $fatal(1, "sine_table_tb failed");
    end
    $finish;
  end

endmodule

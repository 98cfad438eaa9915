// Band sums at the hub. Every group output is masked per band by its out_band,
// its out_valid and the hub's own copy of the group's run bit, which is sampled
// at the same strobe as the group and delayed through the group pipeline. The
// masked samples go through a three-level adder tree per band and component and
// are accumulated over the four slots of an instant, framed by the hub's slot
// counter. The instant sum is scaled by a quarter, saturated to 18 bits and
// registered at the east pins.
module band_combiner #(
  parameter int ALLPASS_SECTIONS = 2
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         core_reset_n,
  input  logic         strobe,
  input  logic [7:0]   group_run,
  input  logic [7:0]   group_valid,
  input  logic [15:0]  group_band,
  input  logic [255:0] group_sample,
  output logic [7:0]   running,
  output logic [2:0]   band_valid,
  output logic [107:0] band_sample
);

  // group input register to group output register
  localparam int GROUP_DELAY = 14 + 4 * ALLPASS_SECTIONS;
  // spine mid stage to the tree register
  localparam int STROBE_DELAY = GROUP_DELAY + 3;

  // Run bits, taken at the strobe like the groups take cfg_run
  logic [GROUP_DELAY-1:0][7:0] run_delay;
  logic [7:0]                  run_output;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 8'd0;
    end else if (strobe) begin
      running <= group_run;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run_delay <= '0;
    end else begin
      run_delay <= {run_delay[GROUP_DELAY-2:0], running};
    end
  end

  assign run_output = run_delay[GROUP_DELAY-1];

  // Band masks and hub input registers
  logic [7:0][2:0] band_mask;
  logic [7:0][2:0] input_mask;
  logic [255:0]    input_sample;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      for (int b = 0; b < 3; b++) begin
        band_mask[g][b] = run_output[g] & group_valid[g] & (group_band[2*g +: 2] == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    input_mask <= band_mask;
    input_sample <= group_sample;
  end

  // Adder tree per band and component (0 Q, 1 I)
  logic signed [15:0] term   [3][2][8];
  logic signed [16:0] level1 [3][2][4];
  logic signed [17:0] level2 [3][2][2];
  logic signed [18:0] level3 [3][2];
  logic signed [18:0] tree_sum [3][2];

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      for (int c = 0; c < 2; c++) begin
        for (int g = 0; g < 8; g++) begin
          term[b][c][g] = input_mask[g][b] ? input_sample[32*g+16*c +: 16] : 16'd0;
        end
        for (int k = 0; k < 4; k++) begin
          level1[b][c][k] = term[b][c][2*k] + term[b][c][2*k+1];
        end
        for (int k = 0; k < 2; k++) begin
          level2[b][c][k] = level1[b][c][2*k] + level1[b][c][2*k+1];
        end
        level3[b][c] = level2[b][c][0] + level2[b][c][1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tree_sum <= level3;
  end

  // Slot framing. The strobe is delayed to the cycle its slot-0 samples sit in
  // the tree register, and a misaligned strobe reframes exactly where the data do.
  logic [STROBE_DELAY-1:0] strobe_delay;
  logic                    strobe_input;
  logic                    strobe_tree;
  logic [1:0]              slot;
  logic                    first;
  logic                    framed;
  logic                    complete;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      strobe_delay <= '0;
    end else begin
      strobe_delay <= {strobe_delay[STROBE_DELAY-2:0], strobe};
    end
  end

  assign strobe_input = strobe_delay[STROBE_DELAY-2];
  assign strobe_tree = strobe_delay[STROBE_DELAY-1];

  // slot is the slot in the tree register. It is forced one cycle ahead, and
  // first is its own register, because it selects all accumulator bits.
  // complete marks an accumulator that holds slots 0 to 3 of one instant.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot <= 2'd0;
      first <= 1'b1;
      framed <= 1'b0;
      complete <= 1'b0;
    end else begin
      slot <= strobe_input ? 2'd0 : slot + 2'd1;
      first <= strobe_input | (slot == 2'd3);
      framed <= framed | strobe_tree;
      complete <= (slot == 2'd3);
    end
  end

  // Accumulation over the instant
  logic signed [20:0] accumulator [3][2];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      for (int c = 0; c < 2; c++) begin
        accumulator[b][c] <= (first ? 21'sd0 : accumulator[b][c]) + tree_sum[b][c];
      end
    end
  end

  // Scaling and saturation, east stage
  logic signed [18:0] scaled [3][2];
  logic [107:0]       limited;
  logic [107:0]       east_sample;
  logic               east_valid;

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      for (int c = 0; c < 2; c++) begin
        scaled[b][c] = accumulator[b][c][20:2];
        if (scaled[b][c][18] != scaled[b][c][17]) begin
          limited[36*b+18*c +: 18] = scaled[b][c][18] ? 18'h20000 : 18'h1FFFF;
        end else begin
          limited[36*b+18*c +: 18] = scaled[b][c][17:0];
        end
      end
    end
  end

  // The east stage holds each instant for four cycles.
  always_ff @(posedge clk) begin
    if (complete) begin
      east_sample <= limited;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      east_valid <= 1'b0;
    end else begin
      east_valid <= complete & framed;
    end
  end

  // Output registers
  logic [107:0] output_sample;
  logic         output_valid;

  always_ff @(posedge clk) begin
    output_sample <= east_sample;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= east_valid;
    end
  end

  // Outputs stop in the cycle the core reset pin falls.
  assign band_valid = {3{output_valid & core_reset_n}};
  assign band_sample = output_sample & {108{core_reset_n}};

endmodule

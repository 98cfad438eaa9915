// Per-channel parameter rings: delay, allpass coefficients and carrier phase.
// Each ring holds one value per slot and adds the channel's rate once a visit.
// At the strobe that starts an epoch, a channel with a staged record switches
// to it at its first sample. Every ring loads the record at its own visit of
// that sample, so the switch flag and the slot travel down a pipe with it.
module parameter_ramp #(
  parameter int SECTIONS = 2
) (
  input  logic                           clk,
  input  logic                           run_m1,
  input  logic                           clear,
  input  logic                           in_epoch,
  input  logic [1:0]                     slot_count,
  input  logic [1:0]                     slot_m1,
  input  logic [3:0]                     staged,
  input  logic [4*(144+32*SECTIONS)-1:0] staged_record,
  output logic [47:0]                    delay_strobe,
  output logic [47:0]                    delay_steady,
  output logic                           delay_live,
  output logic [12*SECTIONS-1:0]         coefficient,
  output logic                           live,
  output logic [31:0]                    phase,
  output logic                           phase_valid,
  output logic [1:0]                     phase_slot,
  output logic [3:0]                     live_channels
);

  localparam int RECORD_BITS = 144 + 32 * SECTIONS;
  localparam int PHASE_LOAD = 8 + 4 * SECTIONS;

  logic [RECORD_BITS-1:0] record [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      record[c] = staged_record[c*RECORD_BITS +: RECORD_BITS];
    end
  end

  // switch decision
  // Slot 0 switches in the strobe cycle itself. Slots 1 to 3 keep the
  // decision taken at the strobe until their first sample arrives. The strobe
  // only selects between slot 0 and the counter's slot here, because it
  // arrives late in the cycle.
  logic [3:0] slot_decode;
  logic [3:1] pending;
  logic [3:0] pending_slot;
  logic       switch_m1;
  logic [3:0] live_vector;

  assign slot_decode = 4'd1 << slot_m1;
  assign pending_slot = {pending, 1'b0};

  // Every register that the switch reaches in this cycle is reset while the
  // group does not run, so the run state is left out of this path.
  assign switch_m1 = in_epoch ? staged[0] : pending_slot[slot_count];
  assign delay_live = (in_epoch ? live_vector[0] : live_vector[slot_count]) || switch_m1;
  assign live_channels = live_vector;

  always_ff @(posedge clk) begin
    if (!run_m1) begin
      pending <= 3'd0;
      live_vector <= 4'd0;
    end else begin
      if (in_epoch) begin
        pending <= staged[3:1];
      end else begin
        pending <= pending & ~slot_decode[3:1];
      end
      if (switch_m1) begin
        live_vector <= live_vector | slot_decode;
      end
    end
  end

  // delay ring, cycle -1
  // The strobe arrives late in the cycle, so both of its arms go to the delay
  // buffer, which selects after its first steps. The rate is added one stage
  // later, so that the strobe only drives a multiplexer into the ring.
  logic [79:0] delay_on_strobe;
  logic [79:0] delay_otherwise;
  logic [79:0] delay_selected;
  logic [47:0] delay_ring [4];
  logic [31:0] delay_rate_ring [4];

  assign delay_on_strobe = staged[0] ? record[0][79:0] : {delay_rate_ring[3], delay_ring[3]};
  assign delay_otherwise = pending_slot[slot_count] ? record[slot_count][79:0] : {delay_rate_ring[3], delay_ring[3]};
  assign delay_selected = in_epoch ? delay_on_strobe : delay_otherwise;
  assign delay_strobe = delay_on_strobe[47:0];
  assign delay_steady = delay_otherwise[47:0];

  always_ff @(posedge clk) begin
    delay_ring[0] <= delay_selected[47:0];
    delay_rate_ring[0] <= delay_selected[79:48];
    delay_ring[1] <= delay_ring[0] + {{16{delay_rate_ring[0][31]}}, delay_rate_ring[0]};
    delay_rate_ring[1] <= delay_rate_ring[0];
    for (int k = 2; k < 4; k++) begin
      delay_ring[k] <= delay_ring[k-1];
      delay_rate_ring[k] <= delay_rate_ring[k-1];
    end
  end

  // sample pipe, stage p presented in cycle p
  // Stage 0 leaves reset with the strobe sample, later stages with the group.
  logic       pipe_switch [PHASE_LOAD+1];
  logic       pipe_live [PHASE_LOAD+1];
  logic       pipe_valid [PHASE_LOAD+2];
  logic [1:0] pipe_slot [PHASE_LOAD+2];

  always_ff @(posedge clk) begin
    if (!run_m1) begin
      pipe_switch[0] <= 1'b0;
      pipe_live[0] <= 1'b0;
      pipe_valid[0] <= 1'b0;
    end else begin
      pipe_switch[0] <= switch_m1;
      pipe_live[0] <= delay_live;
      pipe_valid[0] <= 1'b1;
    end
    for (int p = 1; p <= PHASE_LOAD; p++) begin
      if (clear) begin
        pipe_switch[p] <= 1'b0;
        pipe_live[p] <= 1'b0;
      end else begin
        pipe_switch[p] <= pipe_switch[p-1];
        pipe_live[p] <= pipe_live[p-1];
      end
    end
    for (int p = 1; p <= PHASE_LOAD + 1; p++) begin
      if (clear) begin
        pipe_valid[p] <= 1'b0;
      end else begin
        pipe_valid[p] <= pipe_valid[p-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    pipe_slot[0] <= slot_m1;
    for (int p = 1; p <= PHASE_LOAD + 1; p++) begin
      pipe_slot[p] <= pipe_slot[p-1];
    end
  end

  assign live = pipe_live[9];

  // coefficient rings, section s loads in cycle 8+4s
  for (genvar s = 0; s < SECTIONS; s++) begin : g_section
    localparam int LOAD = 8 + 4 * s;
    localparam int FIELD = 144 + 32 * s;

    logic [RECORD_BITS-1:0] record_load;
    logic [31:0]            accumulator [4];
    logic [15:0]            rate [4];

    assign record_load = record[pipe_slot[LOAD]];

    always_ff @(posedge clk) begin
      if (pipe_switch[LOAD]) begin
        accumulator[0] <= {record_load[FIELD +: 16], 16'd0};
        rate[0] <= record_load[FIELD+16 +: 16];
      end else begin
        accumulator[0] <= accumulator[3] + {{16{rate[3][15]}}, rate[3]};
        rate[0] <= rate[3];
      end
      for (int k = 1; k < 4; k++) begin
        accumulator[k] <= accumulator[k-1];
        rate[k] <= rate[k-1];
      end
    end

    assign coefficient[12*s +: 12] = accumulator[0][31:20];
  end

  // phase ring, loads in cycle 8+4N
  // The phase of a channel that is not live is held at zero, so that the
  // rotator gets known operands with its zero samples in simulation.
  logic [RECORD_BITS-1:0] record_phase;
  logic [31:0]            phase_ring [4];
  logic [31:0]            phase_rate [4];

  assign record_phase = record[pipe_slot[PHASE_LOAD]];

  always_ff @(posedge clk) begin
    if (pipe_switch[PHASE_LOAD]) begin
      phase_ring[0] <= record_phase[111:80];
      phase_rate[0] <= record_phase[143:112];
    end else begin
      phase_ring[0] <= pipe_live[PHASE_LOAD] ? (phase_ring[3] + phase_rate[3]) : 32'd0;
      phase_rate[0] <= phase_rate[3];
    end
    for (int k = 1; k < 4; k++) begin
      phase_ring[k] <= phase_ring[k-1];
      phase_rate[k] <= phase_rate[k-1];
    end
  end

  assign phase = phase_ring[0];
  assign phase_valid = pipe_valid[PHASE_LOAD+1];
  assign phase_slot = pipe_slot[PHASE_LOAD+1];

endmodule

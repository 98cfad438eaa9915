// Channel group partition: four interleaved channels of one lane.
// Configuration, records, staging and the epoch and slot counters run on the
// core clock. The datapath from the input register to the output register
// runs on a gated copy of it and is held in reset while the group is stopped.
module channel_group #(
  parameter int ALLPASS_SECTIONS = 2
) (
  input  logic        in_valid,
  input  logic [1:0]  in_slot,
  input  logic [23:0] in_sample,
  input  logic        in_epoch,
  output logic        out_valid,
  output logic [1:0]  out_band,
  output logic [31:0] out_sample,
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        cfg_run,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  localparam int RECORD_BITS = 144 + 32 * ALLPASS_SECTIONS;

  // scan chains are stitched in the layout
  assign scan_out = 2'b00;

  // control
  logic        datapath_clk;
  logic        run_m1;
  logic        clear;
  logic        sample_error;
  logic [3:0]  staged;
  logic [3:0]  live_channels;
  logic [7:0]  epoch;
  logic [63:0] complete;
  logic        mem_request;
  logic        mem_read;
  logic [7:0]  mem_address;
  logic [63:0] mem_write_data;
  logic        mem_grant;
  logic [63:0] mem_read_data;
  logic [7:0]  channel_band;
  logic [4*RECORD_BITS-1:0] staged_record;

  group_config #(
    .SECTIONS (ALLPASS_SECTIONS)
  ) u_config (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_run        (cfg_run),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .in_epoch       (in_epoch),
    .run_m1         (run_m1),
    .clear          (clear),
    .datapath_clk   (datapath_clk),
    .sample_error   (sample_error),
    .staged         (staged),
    .live_channels  (live_channels),
    .epoch          (epoch),
    .complete       (complete),
    .mem_request    (mem_request),
    .mem_read       (mem_read),
    .mem_address    (mem_address),
    .mem_write_data (mem_write_data),
    .mem_grant      (mem_grant),
    .mem_read_data  (mem_read_data),
    .channel_band   (channel_band)
  );

  record_queue #(
    .SECTIONS (ALLPASS_SECTIONS)
  ) u_records (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_epoch       (in_epoch),
    .mem_request    (mem_request),
    .mem_read       (mem_read),
    .mem_address    (mem_address),
    .mem_write_data (mem_write_data),
    .mem_grant      (mem_grant),
    .mem_read_data  (mem_read_data),
    .epoch          (epoch),
    .complete       (complete),
    .staged         (staged),
    .staged_record  (staged_record)
  );

  // input register
  logic [1:0]  slot_count;
  logic [1:0]  slot_m1;
  logic        sample_valid;
  logic [1:0]  sample_slot;
  logic [23:0] sample_data;

  group_input u_input (
    .clk          (clk_core),
    .datapath_clk (datapath_clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_slot      (in_slot),
    .in_sample    (in_sample),
    .in_epoch     (in_epoch),
    .run_m1       (run_m1),
    .slot_count   (slot_count),
    .slot_m1      (slot_m1),
    .sample_valid (sample_valid),
    .sample_slot  (sample_slot),
    .sample_data  (sample_data),
    .sample_error (sample_error)
  );

  // parameters
  logic [47:0]                   delay_strobe;
  logic [47:0]                   delay_steady;
  logic                          delay_live;
  logic [12*ALLPASS_SECTIONS-1:0] coefficient;
  logic                          live;
  logic [31:0]                   phase;
  logic                          phase_valid;
  logic [1:0]                    phase_slot;

  parameter_ramp #(
    .SECTIONS (ALLPASS_SECTIONS)
  ) u_ramp (
    .clk           (datapath_clk),
    .run_m1        (run_m1),
    .clear         (clear),
    .in_epoch      (in_epoch),
    .slot_count    (slot_count),
    .slot_m1       (slot_m1),
    .staged        (staged),
    .staged_record (staged_record),
    .delay_strobe  (delay_strobe),
    .delay_steady  (delay_steady),
    .delay_live    (delay_live),
    .coefficient   (coefficient),
    .live          (live),
    .phase         (phase),
    .phase_valid   (phase_valid),
    .phase_slot    (phase_slot),
    .live_channels (live_channels)
  );

  // delay buffer and interpolator
  logic [47:0] taps_i;
  logic [47:0] taps_q;
  logic [15:0] position;

  delay_buffer u_delay (
    .clk          (datapath_clk),
    .run_m1       (run_m1),
    .clear        (clear),
    .slot_m1      (slot_m1),
    .in_epoch     (in_epoch),
    .delay_strobe (delay_strobe),
    .delay_steady (delay_steady),
    .delay_live   (delay_live),
    .sample_valid (sample_valid),
    .sample_slot  (sample_slot),
    .sample_data  (sample_data),
    .taps_i       (taps_i),
    .taps_q       (taps_q),
    .position     (position)
  );

  logic [15:0] section_i [ALLPASS_SECTIONS+1];
  logic [15:0] section_q [ALLPASS_SECTIONS+1];
  logic        section_live [ALLPASS_SECTIONS+1];

  farrow_interpolator u_farrow (
    .clk      (datapath_clk),
    .taps_i   (taps_i),
    .taps_q   (taps_q),
    .position (position),
    .out_i    (section_i[0]),
    .out_q    (section_q[0])
  );

  assign section_live[0] = live;

  // allpass cascade
  for (genvar s = 0; s < ALLPASS_SECTIONS; s++) begin : g_allpass
    allpass_section u_section (
      .clk         (datapath_clk),
      .in_i        (section_i[s]),
      .in_q        (section_q[s]),
      .coefficient (coefficient[12*s +: 12]),
      .in_live     (section_live[s]),
      .out_i       (section_i[s+1]),
      .out_q       (section_q[s+1]),
      .out_live    (section_live[s+1])
    );
  end

  // carrier rotation and output
  logic [15:0] rotated_i;
  logic [15:0] rotated_q;

  carrier_rotator u_rotator (
    .clk    (datapath_clk),
    .in_i   (section_i[ALLPASS_SECTIONS]),
    .in_q   (section_q[ALLPASS_SECTIONS]),
    .phase  (phase),
    .out_i  (rotated_i),
    .out_q  (rotated_q)
  );

  group_output u_output (
    .clk          (datapath_clk),
    .clear        (clear),
    .phase_valid  (phase_valid),
    .phase_slot   (phase_slot),
    .rotated_i    (rotated_i),
    .rotated_q    (rotated_q),
    .channel_band (channel_band),
    .out_valid    (out_valid),
    .out_band     (out_band),
    .out_sample   (out_sample)
  );

endmodule

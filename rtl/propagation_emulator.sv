// Propagation emulator top level: input spine, epoch timer, register port,
// reset synchronizers, eight channel groups and the band combiner at the hub.
module propagation_emulator (
  input  logic [7:0]   lane_valid,
  input  logic [15:0]  lane_slot,
  input  logic [191:0] lane_sample,
  input  logic         epoch_strobe,
  output logic [2:0]   band_valid,
  output logic [107:0] band_sample,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  // The groups are instantiated without an override, so this copy must stay
  // equal to channel_group's default. It sets the hub delay and the ID field.
  localparam int ALLPASS_SECTIONS = 2;

  // Core reset
  logic       core_reset_n;
  logic       core_logic_n;
  logic [7:0] group_reset_n;
  logic       strobe_reset_n;
  logic       groups_ready;

  reset_synchronizer u_core_reset (
    .clk           (clk_core),
    .reset_in_n    (rst_core_n),
    .test_mode     (test_mode),
    .reset_n       (core_reset_n),
    .reset_logic_n (core_logic_n)
  );

  // One more register takes the reset to each group. The epoch timer and the
  // hub get their own copy of that stage to leave reset in the same cycle as
  // the groups and count the same strobes.
  always_ff @(posedge clk_core) begin
    group_reset_n <= {8{core_logic_n}};
    strobe_reset_n <= core_logic_n;
  end

  assign groups_ready = &group_reset_n;

  // West edge
  logic         strobe_west;
  logic         strobe_apply;
  logic [7:0]   group_epoch;
  logic [7:0]   group_valid;
  logic [15:0]  group_slot;
  logic [191:0] group_sample;
  logic [7:0]   epoch;
  logic         misaligned;
  logic         misaligned_clear;

  epoch_timer u_epoch_timer (
    .clk              (clk_core),
    .reset_n          (strobe_reset_n),
    .epoch_strobe     (epoch_strobe),
    .strobe_apply     (strobe_apply),
    .misaligned_clear (misaligned_clear),
    .strobe           (strobe_west),
    .epoch            (epoch),
    .misaligned       (misaligned)
  );

  input_spine u_input_spine (
    .clk          (clk_core),
    .lane_valid   (lane_valid),
    .lane_slot    (lane_slot),
    .lane_sample  (lane_sample),
    .strobe       (strobe_west),
    .group_valid  (group_valid),
    .group_slot   (group_slot),
    .group_sample (group_sample),
    .group_epoch  (group_epoch),
    .strobe_apply (strobe_apply)
  );

  // Register port
  logic [7:0]   cfg_req;
  logic         cfg_write;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [7:0]   cfg_ack;
  logic [255:0] cfg_rdata;
  logic [7:0]   group_run;
  logic [7:0]   running;

  register_port #(
    .ALLPASS_SECTIONS (ALLPASS_SECTIONS)
  ) u_register_port (
    .clk_reg          (clk_reg),
    .rst_reg_n        (rst_reg_n),
    .test_mode        (test_mode),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .clk_core         (clk_core),
    .core_logic_n     (core_logic_n),
    .groups_ready     (groups_ready),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .group_run        (group_run),
    .epoch            (epoch),
    .misaligned       (misaligned),
    .misaligned_clear (misaligned_clear),
    .running          (running)
  );

  // Channel groups. Chains 2g and 2g+1 run through group g.
  logic [7:0]   out_valid;
  logic [15:0]  out_band;
  logic [255:0] out_sample;

  channel_group u_group0 (
    .clk_core   (clk_core),
    .rst_n      (group_reset_n[0]),
    .in_valid   (group_valid[0]),
    .in_slot    (group_slot[1:0]),
    .in_sample  (group_sample[23:0]),
    .in_epoch   (group_epoch[0]),
    .out_valid  (out_valid[0]),
    .out_band   (out_band[1:0]),
    .out_sample (out_sample[31:0]),
    .cfg_req    (cfg_req[0]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_run    (group_run[0]),
    .cfg_ack    (cfg_ack[0]),
    .cfg_rdata  (cfg_rdata[31:0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );

  channel_group u_group1 (
    .clk_core   (clk_core),
    .rst_n      (group_reset_n[1]),
    .in_valid   (group_valid[1]),
    .in_slot    (group_slot[3:2]),
    .in_sample  (group_sample[47:24]),
    .in_epoch   (group_epoch[1]),
    .out_valid  (out_valid[1]),
    .out_band   (out_band[3:2]),
    .out_sample (out_sample[63:32]),
    .cfg_req    (cfg_req[1]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_run    (group_run[1]),
    .cfg_ack    (cfg_ack[1]),
    .cfg_rdata  (cfg_rdata[63:32]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  channel_group u_group2 (
    .clk_core   (clk_core),
    .rst_n      (group_reset_n[2]),
    .in_valid   (group_valid[2]),
    .in_slot    (group_slot[5:4]),
    .in_sample  (group_sample[71:48]),
    .in_epoch   (group_epoch[2]),
    .out_valid  (out_valid[2]),
    .out_band   (out_band[5:4]),
    .out_sample (out_sample[95:64]),
    .cfg_req    (cfg_req[2]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_run    (group_run[2]),
    .cfg_ack    (cfg_ack[2]),
    .cfg_rdata  (cfg_rdata[95:64]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  channel_group u_group3 (
    .clk_core   (clk_core),
    .rst_n      (group_reset_n[3]),
    .in_valid   (group_valid[3]),
    .in_slot    (group_slot[7:6]),
    .in_sample  (group_sample[95:72]),
    .in_epoch   (group_epoch[3]),
    .out_valid  (out_valid[3]),
    .out_band   (out_band[7:6]),
    .out_sample (out_sample[127:96]),
    .cfg_req    (cfg_req[3]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_run    (group_run[3]),
    .cfg_ack    (cfg_ack[3]),
    .cfg_rdata  (cfg_rdata[127:96]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  channel_group u_group4 (
    .clk_core   (clk_core),
    .rst_n      (group_reset_n[4]),
    .in_valid   (group_valid[4]),
    .in_slot    (group_slot[9:8]),
    .in_sample  (group_sample[119:96]),
    .in_epoch   (group_epoch[4]),
    .out_valid  (out_valid[4]),
    .out_band   (out_band[9:8]),
    .out_sample (out_sample[159:128]),
    .cfg_req    (cfg_req[4]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_run    (group_run[4]),
    .cfg_ack    (cfg_ack[4]),
    .cfg_rdata  (cfg_rdata[159:128]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8])
  );

  channel_group u_group5 (
    .clk_core   (clk_core),
    .rst_n      (group_reset_n[5]),
    .in_valid   (group_valid[5]),
    .in_slot    (group_slot[11:10]),
    .in_sample  (group_sample[143:120]),
    .in_epoch   (group_epoch[5]),
    .out_valid  (out_valid[5]),
    .out_band   (out_band[11:10]),
    .out_sample (out_sample[191:160]),
    .cfg_req    (cfg_req[5]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_run    (group_run[5]),
    .cfg_ack    (cfg_ack[5]),
    .cfg_rdata  (cfg_rdata[191:160]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:10]),
    .scan_out   (scan_out[11:10])
  );

  channel_group u_group6 (
    .clk_core   (clk_core),
    .rst_n      (group_reset_n[6]),
    .in_valid   (group_valid[6]),
    .in_slot    (group_slot[13:12]),
    .in_sample  (group_sample[167:144]),
    .in_epoch   (group_epoch[6]),
    .out_valid  (out_valid[6]),
    .out_band   (out_band[13:12]),
    .out_sample (out_sample[223:192]),
    .cfg_req    (cfg_req[6]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_run    (group_run[6]),
    .cfg_ack    (cfg_ack[6]),
    .cfg_rdata  (cfg_rdata[223:192]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[13:12]),
    .scan_out   (scan_out[13:12])
  );

  channel_group u_group7 (
    .clk_core   (clk_core),
    .rst_n      (group_reset_n[7]),
    .in_valid   (group_valid[7]),
    .in_slot    (group_slot[15:14]),
    .in_sample  (group_sample[191:168]),
    .in_epoch   (group_epoch[7]),
    .out_valid  (out_valid[7]),
    .out_band   (out_band[15:14]),
    .out_sample (out_sample[255:224]),
    .cfg_req    (cfg_req[7]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_run    (group_run[7]),
    .cfg_ack    (cfg_ack[7]),
    .cfg_rdata  (cfg_rdata[255:224]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:14]),
    .scan_out   (scan_out[15:14])
  );

  // Chains 16 and 17 go through the top's own flops once scan is inserted.
  assign scan_out[17:16] = 2'b00;

  // Hub
  band_combiner #(
    .ALLPASS_SECTIONS (ALLPASS_SECTIONS)
  ) u_band_combiner (
    .clk          (clk_core),
    .reset_n      (strobe_reset_n),
    .core_reset_n (core_reset_n),
    .strobe       (strobe_apply),
    .group_run    (group_run),
    .group_valid  (out_valid),
    .group_band   (out_band),
    .group_sample (out_sample),
    .running      (running),
    .band_valid   (band_valid),
    .band_sample  (band_sample)
  );

endmodule

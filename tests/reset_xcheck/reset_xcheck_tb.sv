`timescale 1ns/1ps
// Four-state reset check of propagation_emulator from an unknown start
module reset_xcheck_tb;

  localparam int GROUPS = 8;

  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic [7:0]   lane_valid = '0;
  logic [15:0]  lane_slot = '0;
  logic [191:0] lane_sample = '0;
  logic         epoch_strobe = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire  [2:0]   band_valid;
  wire  [107:0] band_sample;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [17:0]  scan_out;

  propagation_emulator dut (
    .lane_valid   (lane_valid),
    .lane_slot    (lane_slot),
    .lane_sample  (lane_sample),
    .epoch_strobe (epoch_strobe),
    .band_valid   (band_valid),
    .band_sample  (band_sample),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk_core     (clk_core),
    .clk_reg      (clk_reg),
    .rst_core_n   (rst_core_n),
    .rst_reg_n    (rst_reg_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (18'd0),
    .scan_out     (scan_out)
  );

  // Clocks
  // Their first edges are set off so that the reset release falls on neither.
  initial begin
    #0.3;
    forever #0.625 clk_core = ~clk_core;
  end

  initial begin
    #2.1;
    forever #5 clk_reg = ~clk_reg;
  end

  // Unknown counts, one per signal
  string names [$];
  int    unknown [string];
  int    samples [string];
  bit    released;

  task automatic watch(string name, logic [255:0] value);
    if (!samples.exists(name)) begin
      names.push_back(name);
      samples[name] = 0;
      unknown[name] = 0;
    end
    samples[name]++;
    if ($isunknown(value)) begin
      if (unknown[name] == 0) begin
        $display("reset_xcheck: %s unknown at %0.2f ns", name, $realtime);
      end
      unknown[name]++;
    end
  endtask

  // The port outputs are gated by the reset pins, so they are known from
  // the first clock after the reset falls. Internal control is checked once
  // both resets are released.
  always @(negedge clk_core) begin
    if ($time > 2) begin
      watch("band_valid", band_valid);
      if (band_valid !== 3'b000) begin
        watch("band_sample while band_valid", band_sample);
      end
    end
    if (released) begin
      watch("hub running", dut.running);
      watch("spine group_valid", dut.group_valid);
      watch("spine group_epoch", dut.group_epoch);
      watch("spine strobe_apply", dut.strobe_apply);
      watch("epoch timer strobe", dut.strobe_west);
      watch("group_run", dut.group_run);
      watch("cfg_req", dut.cfg_req);
      for (int g = 0; g < GROUPS; g++) begin
        watch($sformatf("u_group%0d out_valid", g), dut.out_valid[g]);
        watch($sformatf("u_group%0d cfg_ack", g), dut.cfg_ack[g]);
      end
    end
  end

  // reg_rdata is zero while reg_ack is low, so it is never unknown.
  always @(negedge clk_reg) begin
    if ($time > 12) begin
      watch("reg_ack", reg_ack);
      watch("reg_rdata", reg_rdata);
    end
  end

  // Lanes
  // Every lane carries valid samples in slot order, with an epoch strobe
  // every 64 cycles on a slot-0 sample once the resets are released.
  int cycle;

  always @(negedge clk_core) begin
    cycle <= cycle + 1;
    lane_valid <= 8'hFF;
    lane_slot <= {8{2'(cycle + 1)}};
    lane_sample <= {8{12'(cycle * 37), 12'(cycle * 91)}};
    epoch_strobe <= released && ((cycle + 1) % 64 == 0);
  end

  // Register port
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] rdata);
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1) @(negedge clk_reg);
    rdata = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) @(negedge clk_reg);
  endtask

  logic [31:0] rdata;
  int          release_cycle;
  int          failed;

  initial begin
    cycle = 0;
    #40.0;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    released = 1'b1;
    release_cycle = cycle;

    // Identity, then every group started at the next strobe
    transfer(1'b0, 16'h8000, 32'd0, rdata);
    if (rdata !== 32'h50454D21) begin
      $display("reset_xcheck: ID reads %h", rdata);
      failed++;
    end
    transfer(1'b1, 16'h8004, 32'h0000_00FF, rdata);
    repeat (300) @(negedge clk_core);
    transfer(1'b0, 16'h800C, 32'd0, rdata);
    if (rdata[15:8] !== 8'hFF) begin
      $display("reset_xcheck: running groups read %h, not ff", rdata[15:8]);
      failed++;
    end
    transfer(1'b0, 16'h0010, 32'd0, rdata);
    repeat (100) @(negedge clk_core);

    foreach (names[i]) begin
      if (unknown[names[i]] != 0) begin
        failed++;
      end
      $display("reset_xcheck: %-30s %s (%0d of %0d samples unknown)", names[i],
               unknown[names[i]] ? "FAIL" : "known", unknown[names[i]], samples[names[i]]);
    end
    $display("reset_xcheck: %0d cycles of clk_core after the release", cycle - release_cycle);
    $display("reset_xcheck: %0d passed, %0d failed", names.size() + 2 - failed, failed);
    if (failed != 0) begin
      $error("reset_xcheck: %0d checks fail", failed);
    end
    $finish;
  end

endmodule

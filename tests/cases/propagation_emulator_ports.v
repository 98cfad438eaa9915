// Ports of propagation_emulator with one flop on each clock, for the constraint tests
module propagation_emulator (lane_valid, lane_slot, lane_sample, epoch_strobe, band_valid, band_sample, reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata, clk_core, clk_reg, rst_core_n, rst_reg_n, scan_en, test_mode, scan_in, scan_out);
  input [7:0] lane_valid;
  input [15:0] lane_slot;
  input [191:0] lane_sample;
  input epoch_strobe;
  output [2:0] band_valid;
  output [107:0] band_sample;
  input reg_req;
  input reg_write;
  input [15:0] reg_addr;
  input [31:0] reg_wdata;
  output reg_ack;
  output [31:0] reg_rdata;
  input clk_core;
  input clk_reg;
  input rst_core_n;
  input rst_reg_n;
  input scan_en;
  input test_mode;
  input [17:0] scan_in;
  output [17:0] scan_out;
  wire held_0;
  DFFHQNx1_ASAP7_75t_L flop_0 (.CLK(clk_core), .D(held_0), .QN(held_0));
  wire held_1;
  DFFHQNx1_ASAP7_75t_L flop_1 (.CLK(clk_reg), .D(held_1), .QN(held_1));
endmodule

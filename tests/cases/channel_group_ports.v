// Ports of channel_group with one flop on each clock, for the constraint tests
module channel_group (clk_core, rst_n, in_valid, in_slot, in_sample, in_epoch, out_valid, out_band, out_sample, cfg_req, cfg_write, cfg_addr, cfg_wdata, cfg_run, cfg_ack, cfg_rdata, scan_en, scan_in, scan_out);
  input clk_core;
  input rst_n;
  input in_valid;
  input [1:0] in_slot;
  input [23:0] in_sample;
  input in_epoch;
  output out_valid;
  output [1:0] out_band;
  output [31:0] out_sample;
  input cfg_req;
  input cfg_write;
  input [7:0] cfg_addr;
  input [31:0] cfg_wdata;
  input cfg_run;
  output cfg_ack;
  output [31:0] cfg_rdata;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire held_0;
  DFFHQNx1_ASAP7_75t_L flop_0 (.CLK(clk_core), .D(held_0), .QN(held_0));
endmodule

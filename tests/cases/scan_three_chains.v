// Three scan chains through a block and the top's own flops, for the scan shift tests
module scan_block (clk_core, scan_en, d, scan_in, scan_out);
  input clk_core;
  input scan_en;
  input d;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire si0;
  wire si1;
  wire q0;
  wire q1;
  wire q2;
  wire q3;
  wire q4;
  wire low;
  wire gated_clk;
  BUFx2_ASAP7_75t_L in0 (.A(scan_in[0]), .Y(si0));
  SDFHx1_ASAP7_75t_L f0 (.CLK(clk_core), .D(d), .SE(scan_en), .SI(si0), .QN(q0));
  INVx1_ASAP7_75t_SL i0 (.A(q0), .Y(si1));
  SDFHx1_ASAP7_75t_L f1 (.CLK(clk_core), .D(q0), .SE(scan_en), .SI(si1), .QN(q1));
  BUFx2_ASAP7_75t_L out0 (.A(q1), .Y(scan_out[0]));
  TIELOx1_ASAP7_75t_L tie (.L(low));
  ICGx1_ASAP7_75t_R gate (.CLK(clk_core), .ENA(low), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L f2 (.CLK(gated_clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(q2));
  SDFHx2_ASAP7_75t_L f3 (.CLK(gated_clk), .D(d), .SE(scan_en), .SI(q2), .QN(q3));
  SDFHx1_ASAP7_75t_L f4 (.CLK(gated_clk), .D(q3), .SE(scan_en), .SI(q3), .QN(q4));
  FILLER_ASAP7_75t_L FILLER_0_0 ();
  assign scan_out[1] = q4;
endmodule

module scan_fixture (clk_core, scan_en, test_mode, d, scan_in, scan_out);
  input clk_core;
  input scan_en;
  input test_mode;
  input d;
  input [2:0] scan_in;
  output [2:0] scan_out;
  wire s0;
  wire s1;
  wire t0;
  wire t1;
  scan_block u_block (.clk_core(clk_core), .scan_en(scan_en), .d(d), .scan_in({scan_in[1], scan_in[0]}),
    .scan_out({s1, s0}));
  BUFx4_ASAP7_75t_L out0 (.A(s0), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_L top0 (.CLK(clk_core), .D(d), .SE(scan_en), .SI(scan_in[2]), .QN(t0));
  INVx2_ASAP7_75t_L top1 (.A(t0), .Y(t1));
  TAPCELL_ASAP7_75t_L TAP_0 ();
  assign scan_out[1] = s1;
  assign scan_out[2] = t1;
endmodule

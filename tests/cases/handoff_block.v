// Block of the hand-off tests, with a reset that reaches an output through a flop's clear
module handoff_block (clk_core, rst_n, scan_en, d, q, ready);
  input clk_core;
  input rst_n;
  input scan_en;
  input d;
  output q;
  output ready;
  wire leaf_clk;
  wire captured;
  wire launched;
  wire one;
  wire held_n;
  wire released;
  wire selected;
  BUFx4_ASAP7_75t_L clock_buffer (.A(clk_core), .Y(leaf_clk));
  TIEHIx1_ASAP7_75t_L tie_high (.H(one));
  AND2x2_ASAP7_75t_L scan_gate (.A(d), .B(scan_en), .Y(selected));
  DFFHQNx1_ASAP7_75t_L capture (.CLK(leaf_clk), .D(selected), .QN(captured));
  DFFHQNx1_ASAP7_75t_L launch (.CLK(leaf_clk), .D(captured), .QN(launched));
  BUFx2_ASAP7_75t_L output_buffer (.A(launched), .Y(q));
  DFFASRHQNx1_ASAP7_75t_L synchronizer (.CLK(leaf_clk), .D(one), .RESETN(rst_n), .SETN(one), .QN(held_n));
  INVx1_ASAP7_75t_L release_inverter (.A(held_n), .Y(released));
  AND2x2_ASAP7_75t_L ready_gate (.A(released), .B(launched), .Y(ready));
endmodule

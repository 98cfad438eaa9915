// Two copies of a small block under a top, for the flat timing tests
module flat_block (clk_core, d, q);
  input clk_core;
  input d;
  output q;
  wire leaf_clk;
  wire captured;
  BUFx4_ASAP7_75t_L clock_buffer (.A(clk_core), .Y(leaf_clk));
  DFFHQNx1_ASAP7_75t_L capture (.CLK(leaf_clk), .D(d), .QN(captured));
  DFFHQNx1_ASAP7_75t_L launch (.CLK(leaf_clk), .D(captured), .QN(q));
  FILLER_ASAP7_75t_L FILLER_0_0 ();
endmodule

module flat_top (clk_core, d, q);
  input clk_core;
  input d;
  output q;
  wire top_clk;
  wire launched;
  wire delayed;
  wire between;
  wire onward;
  BUFx2_ASAP7_75t_L clock_buffer (.A(clk_core), .Y(top_clk));
  DFFHQNx1_ASAP7_75t_L top_launch (.CLK(top_clk), .D(d), .QN(launched));
  BUFx2_ASAP7_75t_L data_buffer (.A(launched), .Y(delayed));
  flat_block u_group0 (.clk_core(clk_core), .d(delayed), .q(between));
  BUFx2_ASAP7_75t_L block_buffer (.A(between), .Y(onward));
  flat_block u_group1 (.clk_core(clk_core), .d(onward), .q(q));
endmodule

// Flops, buffers and a record memory, for the constraint script tests
module probe (clk, d, q, r);
  input clk;
  input d;
  output q;
  output r;
  wire stage;
  wire held;
  wire [63:0] word;
  wire late_clk;
  DFFHQNx1_ASAP7_75t_L first (.CLK(clk), .D(d), .QN(stage));
  BUFx2_ASAP7_75t_L middle (.A(stage), .Y(held));
  BUFx2_ASAP7_75t_L clock_buffer (.A(clk), .Y(late_clk));
  DFFHQNx1_ASAP7_75t_L last (.CLK(late_clk), .D(held), .QN(q));
  fakeram_256x64 memory (.clk(clk), .ce_in(d), .we_in(d), .rd_out(word));
  DFFHQNx1_ASAP7_75t_L read (.CLK(clk), .D(word[0]), .QN(r));
endmodule

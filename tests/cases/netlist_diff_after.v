module tiny(clk, d, q, flag);
  input clk;
  input d;
  output [1:0] q;
  output flag;
  wire n1;
  wire n2;
  DFFHQNx1_ASAP7_75t_L \u_a.r[0]$_DFF_P_  (
    .QN(n1),
    .CLK(clk),
    .D(d)
  );
  DFFHQNx2_ASAP7_75t_L \u_a.f$_DFF_P_  (
    .QN(n2),
    .CLK(clk),
    .D(n1)
  );
  INVx1_ASAP7_75t_L _1_ (
    .A(n1),
    .Y(q[0])
  );
  INVx1_ASAP7_75t_L _2_ (
    .A(n2),
    .Y(flag)
  );
  assign q[1] = 1'b0;
endmodule

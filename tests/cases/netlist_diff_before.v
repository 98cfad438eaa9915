module tiny(clk, d, q);
  input clk;
  input d;
  output [1:0] q;
  wire n1;
  DFFHQNx1_ASAP7_75t_L \u_a.r[0]$_DFF_P_  (
    .QN(n1),
    .CLK(clk),
    .D(d)
  );
  INVx1_ASAP7_75t_L _1_ (
    .A(n1),
    .Y(q[0])
  );
  assign q[1] = 1'b0;
endmodule

// Three scan flops in a chain with hold buffers, on two leaf clock buffers
module hold_chain (clk, scan_en, scan_in, d_in, q_out, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  input d_in;
  output q_out;
  output scan_out;

  wire clock_root, clock_late, clock_later, clock_a, clock_b;
  wire si1, q1, q1_a, q1_b, q2, q2_a, q3;
  wire d1, d2, d3, gate_in, mixed_out;

  // clock tree
  BUFx4_ASAP7_75t_L clock_buffer (.A(clk), .Y(clock_root));
  BUFx4_ASAP7_75t_L clock_leaf_a (.A(clock_root), .Y(clock_a));
  BUFx4_ASAP7_75t_L clock_delay1 (.A(clock_root), .Y(clock_late));
  BUFx4_ASAP7_75t_L clock_delay2 (.A(clock_late), .Y(clock_later));
  BUFx4_ASAP7_75t_L clock_leaf_b (.A(clock_later), .Y(clock_b));

  // chain
  BUFx2_ASAP7_75t_L hold1 (.A(scan_in), .Y(si1));
  SDFHx1_ASAP7_75t_L f1 (.CLK(clock_a), .D(d1), .SE(scan_en), .SI(si1), .QN(q1));
  BUFx2_ASAP7_75t_L hold2 (.A(q1), .Y(q1_a));
  BUFx2_ASAP7_75t_L hold3 (.A(q1_a), .Y(q1_b));
  SDFHx1_ASAP7_75t_L f2 (.CLK(clock_a), .D(d2), .SE(scan_en), .SI(q1_b), .QN(q2));
  BUFx2_ASAP7_75t_L hold4 (.A(q2), .Y(q2_a));
  SDFHx1_ASAP7_75t_L f3 (.CLK(clock_b), .D(d3), .SE(scan_en), .SI(q2_a), .QN(q3));
  BUFx2_ASAP7_75t_L scan_out_buffer (.A(q3), .Y(scan_out));

  // data
  BUFx2_ASAP7_75t_L hold5 (.A(d_in), .Y(d1));
  BUFx2_ASAP7_75t_L hold6 (.A(q2), .Y(gate_in));
  BUFx2_ASAP7_75t_L hold7 (.A(q3), .Y(q_out));
  BUFx2_ASAP7_75t_L hold8 (.A(q1), .Y(mixed_out));
  INVx1_ASAP7_75t_L d2_inverter (.A(mixed_out), .Y(d2));
  NAND2xp5_ASAP7_75t_L d3_gate (.A(gate_in), .B(mixed_out), .Y(d3));
endmodule

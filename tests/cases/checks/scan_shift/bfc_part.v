// Stitched partition of eight scan flops in four chains, in which flop f1 has its SE tied low
module bfc_part (clk, scan_en, scan_in, scan_out, busy);
  input clk;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  output busy;
  wire gated_clk;
  wire q0;
  wire q1;
  wire q2;
  wire q3;
  wire q4;
  wire q5;
  wire q6;
  wire q7;
  wire n1;
  wire n2;
  wire l1;

  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(gated_clk));

  // Chain 0
  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(q2), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_L f1 (.CLK(clk), .D(q3), .SE(1'b0), .SI(q0), .QN(q1));
  SDFHx2_ASAP7_75t_SL f2 (.CLK(gated_clk), .D(q1), .SE(scan_en), .SI(q1), .QN(q2));
  NAND2xp5_ASAP7_75t_R g0 (.A(q0), .B(q1), .Y(busy));
  BUFx2_ASAP7_75t_R b0 (.A(q2), .Y(scan_out[0]));

  // Chain 1
  SDFHx1_ASAP7_75t_R f3 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(q3));
  INVx1_ASAP7_75t_R i0 (.A(q3), .Y(n1));
  SDFHx1_ASAP7_75t_R f4 (.CLK(gated_clk), .D(q3), .SE(scan_en), .SI(n1), .QN(q4));
  assign scan_out[1] = q4;

  // Chain 2, with a lock-up latch
  SDFHx1_ASAP7_75t_R f5 (.CLK(clk), .D(q4), .SE(scan_en), .SI(scan_in[2]), .QN(q5));
  DLLx1_ASAP7_75t_R l0 (.CLK(clk), .D(q5), .Q(l1));
  SDFHx1_ASAP7_75t_R f6 (.CLK(clk), .D(q5), .SE(scan_en), .SI(l1), .QN(q6));
  assign scan_out[2] = q6;

  // Chain 3
  INVx1_ASAP7_75t_R i1 (.A(scan_in[3]), .Y(n2));
  SDFHx1_ASAP7_75t_R f7 (.CLK(gated_clk), .D(q6), .SE(scan_en), .SI(n2), .QN(q7));
  INVx1_ASAP7_75t_R i2 (.A(q7), .Y(scan_out[3]));
endmodule

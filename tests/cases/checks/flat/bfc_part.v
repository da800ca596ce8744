// Small partition for the flat timing and idle power checks: one flop between two inverters
module bfc_part (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire qn;
  INVx1_ASAP7_75t_R u_in (.A(d), .Y(n1));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n1), .QN(qn));
  INVx1_ASAP7_75t_R u_out (.A(qn), .Y(q));
endmodule

// Small top for the flat timing and idle power checks: four partitions in a row between two flops
module bfc_top (clk, in, out);
  input clk;
  input in;
  output out;
  wire a;
  wire b;
  wire c;
  wire d;
  wire e;
  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clk), .D(in), .QN(a));
  bfc_part u_part0 (.clk(clk), .d(a), .q(b));
  bfc_part u_part1 (.clk(clk), .d(b), .q(c));
  bfc_part u_part2 (.clk(clk), .d(c), .q(d));
  bfc_part u_part3 (.clk(clk), .d(d), .q(e));
  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(clk), .D(e), .QN(out));
endmodule

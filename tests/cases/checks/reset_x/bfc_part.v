// bfc_part reduced to a busy output that is low
module bfc_part (
  input  clk,
  output busy
);

  assign busy = 1'b0;

endmodule

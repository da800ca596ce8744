// Root clock gate with its enable flop.
//
// The flop is clocked on the same branch as the gate, ahead of the leaves, and
// is fed straight from a leaf register that holds the decision. It lives in a
// module of its own so that synthesis cannot merge it with an equal register
// on a leaf: a merged flop would put an early-clocked register on leaf paths.
module root_gate (
  input  logic clk,
  input  logic en_d,
  input  logic test_en,
  output logic en_q,
  output logic gclk
);

  always_ff @(posedge clk) begin
    en_q <= en_d;
  end

  clock_gate u_gate (
    .clk     (clk),
    .en      (en_q),
    .test_en (test_en),
    .gclk    (gclk)
  );

endmodule

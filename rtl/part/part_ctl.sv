// Registered reset, static settings, bank state and busy
module part_ctl (
  input  logic       clk,
  input  logic       rst_n,
  output logic       reset_n,

  input  logic [3:0] ctl_shift,
  output logic [3:0] out_shift,

  input  logic       swap_request,
  output logic       bank_active,
  output logic       bank_valid,

  input  logic [5:0] unit_busy,
  output logic       busy
);

  // Edge registers
  always_ff @(posedge clk) begin
    reset_n   <= rst_n;
    out_shift <= ctl_shift;
  end

  // Bank swap
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_active <= 1'b0;
      bank_valid  <= 1'b0;
    end else if (swap_request) begin
      bank_active <= !bank_active;
      bank_valid  <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
    end else begin
      busy <= |unit_busy;
    end
  end

endmodule

// Slot strobe input register, edge detect and the cycle count between strobes
module slot_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot_strobe,
  output logic        slot_pulse,
  output logic [19:0] slot_cycles
);

  // Strobe input and rising edge
  logic strobe_q;
  logic strobe_last_q;
  logic rise;

  assign rise = strobe_q & ~strobe_last_q;

  // The two strobe flops follow the input through reset. A strobe that is
  // still high when the reset ends is then an old level, not a rising edge.
  always_ff @(posedge clk) begin
    strobe_q      <= slot_strobe;
    strobe_last_q <= strobe_q;
    if (!rst_n) begin
      slot_pulse <= 1'b0;
    end else begin
      slot_pulse <= rise;
    end
  end

  // Cycles between strobes
  // The count only becomes visible once two strobes have been seen since reset.
  logic [19:0] count_q;
  logic        seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q     <= 20'd0;
      seen_q      <= 1'b0;
      slot_cycles <= 20'd0;
    end else if (rise) begin
      count_q <= 20'd1;
      seen_q  <= 1'b1;
      if (seen_q) begin
        slot_cycles <= count_q;
      end
    end else if (count_q != 20'hFFFFF) begin
      count_q <= count_q + 20'd1;
    end
  end

endmodule

// Weight set tracking, swap arming at the slot strobe and swap completion
module swap_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        set_done,
  input  logic        slot_pulse,
  input  logic        swap_marked,
  input  logic [3:0]  bank_active,
  input  logic [3:0]  bank_valid,
  output logic        swap_armed,
  output logic        write_ok,
  output logic        set_ready,
  output logic        weights_valid,
  output logic [15:0] swap_count
);

  // Next state of the set and the swap
  // A swap stays pending from its marks until every partition shows the new bank.
  // A strobe arms only a ready set and is ignored while a swap is armed or marking.
  logic expected_bank_q;
  logic swap_pending_q;
  logic banks_switched;
  logic set_ready_next;
  logic swap_armed_next;
  logic swap_pending_next;
  logic swap_done;

  assign banks_switched    = bank_active == {4{expected_bank_q}};
  assign swap_done         = swap_pending_q & banks_switched;
  assign set_ready_next    = (set_ready | set_done) & ~swap_marked;
  assign swap_armed_next   = (swap_armed | (slot_pulse & set_ready)) & ~swap_marked;
  assign swap_pending_next = (swap_pending_q & ~banks_switched) | swap_marked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_bank_q <= 1'b0;
      swap_pending_q  <= 1'b0;
      set_ready       <= 1'b0;
      swap_armed      <= 1'b0;
      write_ok        <= 1'b0;
      weights_valid   <= 1'b0;
      swap_count      <= 16'd0;
    end else begin
      if (swap_marked) begin
        expected_bank_q <= ~expected_bank_q;
      end
      swap_pending_q <= swap_pending_next;
      set_ready      <= set_ready_next;
      swap_armed     <= swap_armed_next;
      write_ok       <= ~(set_ready_next | swap_armed_next | swap_pending_next);
      weights_valid  <= &bank_valid;
      if (swap_done & (swap_count != 16'hFFFF)) begin
        swap_count <= swap_count + 16'd1;
      end
    end
  end

endmodule

// Conversion of a group's weights to the partition row format.
//
// The 16 working rows of conj(W) are read in order and converted one word per
// cycle in three stages: the word's selection with Q negated back, the shift to
// the group's exponent, then rounding and saturation to 10-bit I and Q. Six
// words make a partition row, row 21 gets the last two alone, and every row
// carries the exponent in bits [124:120].
module gs_pack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [5:0]   group,
  input  logic [4:0]   exponent,
  input  logic [6:0]   drop,
  output logic         busy,
  output logic         finished,

  output logic         mem_req,
  output logic [5:0]   mem_addr,
  input  logic         mem_grant,
  input  logic         mem_rvalid,
  input  logic [255:0] mem_rdata,

  output logic         wrow_valid,
  input  logic         wrow_ready,
  output logic [5:0]   wrow_group,
  output logic [4:0]   wrow_index,
  output logic [127:0] wrow_data
);

  localparam logic [5:0] W_BASE = 6'd32;
  localparam logic [4:0] LAST_ROW = 5'd21;

  logic [4:0]        read_row_q;
  logic              in_flight_q;
  logic              raw_valid_q;
  logic [255:0]      raw_q;
  logic [2:0]        word_q;
  logic [2:0]        row_word_q;
  logic [4:0]        out_row_q;
  logic [4:0][19:0]  held_q;
  logic [4:0]        exponent_q;
  logic signed [6:0] drop_q;

  // Word flow: raw row, operand word, shifted word, row assembly
  // A word is selected from the raw row when the operand stage is free or its
  // word converts, and converts when the shift stage is free or its word moves
  // on. Both decisions are registered a cycle ahead, in select_q and convert_q,
  // because they drive clock gates that sit above their stages' flops. So they
  // cannot use wrow_ready of their own cycle, and a completing word behind a
  // row still offered to wgt_tx blocks the conversion for that cycle even if
  // the row leaves. That happens only after a partition gate was slow to open.
  logic       completing;
  logic       stall;
  logic       operand_valid_q;
  logic       shifted_valid_q;
  logic       advance;
  logic       select_q;
  logic       convert_q;
  logic       last_word;

  assign completing = (row_word_q == 3'd5) | ((out_row_q == LAST_ROW) & row_word_q[0]);
  assign stall      = completing & wrow_valid & ~wrow_ready;
  assign advance    = shifted_valid_q & ~stall;
  assign last_word  = word_q == 3'd7;

  // Next state of the word flow
  logic       raw_valid_next;
  logic       operand_valid_next;
  logic       shifted_valid_next;
  logic       wrow_valid_next;
  logic [2:0] row_word_next;
  logic [4:0] out_row_next;
  logic       completing_next;
  logic       convert_next;

  always_comb begin
    raw_valid_next = raw_valid_q;
    if (mem_rvalid) begin
      raw_valid_next = 1'b1;
    end else if (select_q && last_word) begin
      raw_valid_next = 1'b0;
    end
    operand_valid_next = select_q | (operand_valid_q & ~convert_q);
    shifted_valid_next = convert_q | (shifted_valid_q & ~advance);

    wrow_valid_next = wrow_valid & ~wrow_ready;
    row_word_next   = row_word_q;
    out_row_next    = out_row_q;
    if (start) begin
      row_word_next = '0;
      out_row_next  = '0;
    end
    if (advance) begin
      if (completing) begin
        wrow_valid_next = 1'b1;
        row_word_next   = '0;
        out_row_next    = out_row_q + 5'd1;
      end else begin
        row_word_next = row_word_q + 3'd1;
      end
    end
    completing_next = (row_word_next == 3'd5) | ((out_row_next == LAST_ROW) & row_word_next[0]);
    convert_next    = operand_valid_next & ~(shifted_valid_next & completing_next & wrow_valid_next);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q  <= 1'b0;
      convert_q <= 1'b0;
    end else begin
      select_q  <= raw_valid_next & (~operand_valid_next | convert_next);
      convert_q <= convert_next;
    end
  end

  // Row reads
  // The next row is asked for while the last word of the current one is
  // selected, so it cannot land before the register is free. select_q leaves
  // out wrow_ready, which arrives late, and the request drives the port
  // arbitration and the working memory pins.
  assign mem_req  = busy & ~read_row_q[4] & ~in_flight_q & (~raw_valid_q | (last_word & select_q));
  assign mem_addr = W_BASE + {2'b00, read_row_q[3:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_row_q      <= '0;
      in_flight_q     <= 1'b0;
      raw_valid_q     <= 1'b0;
      word_q          <= '0;
      operand_valid_q <= 1'b0;
      shifted_valid_q <= 1'b0;
    end else begin
      if (start) begin
        read_row_q <= '0;
      end
      if (mem_grant) begin
        read_row_q  <= read_row_q + 5'd1;
        in_flight_q <= 1'b1;
      end
      if (mem_rvalid) begin
        in_flight_q <= 1'b0;
      end
      raw_valid_q     <= raw_valid_next;
      operand_valid_q <= operand_valid_next;
      shifted_valid_q <= shifted_valid_next;
      if (select_q) begin
        word_q <= word_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mem_rvalid) begin
      raw_q <= mem_rdata;
    end
  end

  // Operand word, with Q negated back
  logic [31:0]      raw_word;
  logic [1:0][16:0] operand_q;

  assign raw_word = raw_q[32 * word_q +: 32];

  always_ff @(posedge clk) begin
    if (select_q) begin
      operand_q[0] <= 17'(signed'(raw_word[15:0]));
      operand_q[1] <= -17'(signed'(raw_word[31:16]));
    end
  end

  // Shift to the group exponent
  // A right shift by d is done as d - 1 here and the last bit with the rounding.
  // Values are clipped to 12 bits, which cannot change the saturated result, and a
  // left shift of 10 already saturates any nonzero value. The shift is decoded
  // from drop_q into registers of its own, which settle long before the first
  // word of a group arrives, so drop_q's decode is off the shifter's path. A
  // right shift of 16 or more leaves only the sign of a 17-bit value.
  logic       shift_right_q;
  logic [4:0] right_amount_q;
  logic [3:0] left_amount_q;

  always_ff @(posedge clk) begin
    shift_right_q  <= drop_q > 7'sd0;
    right_amount_q <= (drop_q > 7'sd17) ? 5'd16 : 5'(drop_q - 7'sd1);
    left_amount_q  <= (drop_q < -7'sd10) ? 4'd10 : 4'(-drop_q);
  end

  function automatic logic [12:0] shift_value(logic signed [16:0] value, logic right, logic [4:0] right_amount,
                                              logic [3:0] left_amount);
    logic signed [26:0] wide;
    if (right) begin
      wide = 27'(value >>> right_amount);
    end else begin
      wide = 27'(value) <<< left_amount;
    end
    if (wide > 27'sd2047) begin
      wide = 27'sd2047;
    end else if (wide < -27'sd2048) begin
      wide = -27'sd2048;
    end
    return {right, wide[11:0]};
  endfunction

  logic [1:0][12:0] shifted_q;
  logic             shift_clk;

  clock_gate u_shift_gate (
    .clk     (clk),
    .en      (convert_q),
    .test_en (scan_en),
    .gclk    (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    for (int value = 0; value < 2; value++) begin
      shifted_q[value] <= shift_value(operand_q[value], shift_right_q, right_amount_q, left_amount_q);
    end
  end

  // Rounding and saturation
  function automatic logic [9:0] round_value(logic [12:0] shifted);
    logic signed [12:0] value;
    value = 13'(signed'(shifted[11:0]));
    if (shifted[12]) begin
      value = (value + 13'sd1) >>> 1;
    end
    if (value > 13'sd511) begin
      return 10'h1FF;
    end
    if (value < -13'sd512) begin
      return 10'h200;
    end
    return value[9:0];
  endfunction

  logic [19:0] converted;

  assign converted = {round_value(shifted_q[1]), round_value(shifted_q[0])};

  // Row assembly
  logic [119:0] row_weights;

  always_comb begin
    row_weights = '0;
    if (out_row_q == LAST_ROW) begin
      row_weights[39:0] = {converted, held_q[0]};
    end else begin
      row_weights = {converted, held_q};
    end
  end

  always_ff @(posedge clk) begin
    if (advance && !completing) begin
      held_q[row_word_q] <= converted;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      finished   <= 1'b0;
      wrow_valid <= 1'b0;
      wrow_index <= '0;
      wrow_group <= '0;
      row_word_q <= '0;
      out_row_q  <= '0;
      exponent_q <= '0;
      drop_q     <= '0;
    end else begin
      finished   <= 1'b0;
      wrow_valid <= wrow_valid_next;
      row_word_q <= row_word_next;
      out_row_q  <= out_row_next;
      if (start) begin
        busy       <= 1'b1;
        wrow_group <= group;
        exponent_q <= exponent;
        drop_q     <= drop;
      end
      if (wrow_valid && wrow_ready && wrow_index == LAST_ROW) begin
        busy     <= 1'b0;
        finished <= 1'b1;
      end
      if (advance && completing) begin
        wrow_index <= out_row_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && completing) begin
      wrow_data <= {3'b000, exponent_q, row_weights};
    end
  end

endmodule

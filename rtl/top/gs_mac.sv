// Complex multiply-accumulate of the Gram-Schmidt unit.
//
// Each cycle takes one complex product op_a * op_b, or conj(op_a) * op_b, through
// seven register stages: operands, partial products (two radix-4 Booth digits of
// op_b each), real products, the complex sum with the rounding bias, the rounding
// shift, the accumulate or subtract, and saturation. A dot product accumulates into acc over
// the words of an op. The other ops give one word per input, round(product >>
// shift) or addend minus that, saturated to 16-bit I and Q.
module gs_mac (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [31:0] in_addend,
  input  logic        in_dot,
  input  logic        in_conj,
  input  logic        in_subtract,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [5:0]  in_shift,
  input  logic [3:0]  in_index,

  output logic        res_valid,
  output logic [3:0]  res_index,
  output logic [31:0] res_word,
  output logic        dot_done,
  output logic [39:0] acc_re,
  output logic [39:0] acc_im
);

  // Stage tags: valid, dot, conj, subtract, first, last, shift, index
  typedef struct packed {
    logic       valid;
    logic       dot;
    logic       conj;
    logic       subtract;
    logic       first;
    logic       last;
    logic [5:0] shift;
    logic [3:0] index;
  } tag_t;

  tag_t tag_op;
  tag_t tag_mul;
  tag_t tag_real;
  tag_t tag_sum;
  tag_t tag_shift;

  // Operand registers
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic [31:0]        addend_op;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_op <= '0;
    end else begin
      tag_op.valid    <= in_valid;
      tag_op.dot      <= in_dot;
      tag_op.conj     <= in_conj;
      tag_op.subtract <= in_subtract;
      tag_op.first    <= in_first;
      tag_op.last     <= in_last;
      tag_op.shift    <= in_shift;
      tag_op.index    <= in_index;
    end
  end

  always_ff @(posedge clk) begin
    a_re      <= in_a[15:0];
    a_im      <= in_a[31:16];
    b_re      <= in_b[15:0];
    b_im      <= in_b[31:16];
    addend_op <= in_addend;
  end

  // Partial products
  // op_b is radix-4 Booth coded, and each partial product takes two digits, so a
  // real product is four partial products four bits apart. A negative digit
  // selects the ones' complement of its row, and its 1 goes in with the other
  // digit's row.
  function automatic logic [19:0] booth_row(logic signed [15:0] value, logic [2:0] bits);
    logic       one;
    logic       two;
    logic [19:0] row;
    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    row = '0;
    if (one) begin
      row = 20'(value);
    end else if (two) begin
      row = 20'(value) << 1;
    end
    return bits[2] ? ~row : row;
  endfunction

  function automatic logic signed [19:0] booth_pair(logic signed [15:0] value, logic [4:0] bits);
    return booth_row(value, bits[2:0]) + (booth_row(value, bits[4:2]) << 2) + {17'd0, bits[4], 1'b0, bits[2]};
  endfunction

  logic [16:0] b_re_coded;
  logic [16:0] b_im_coded;

  assign b_re_coded = {b_re, 1'b0};
  assign b_im_coded = {b_im, 1'b0};

  logic signed [3:0][19:0] rr_part;
  logic signed [3:0][19:0] ii_part;
  logic signed [3:0][19:0] ri_part;
  logic signed [3:0][19:0] ir_part;
  logic [31:0]             addend_mul;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_mul <= '0;
    end else begin
      tag_mul <= tag_op;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      rr_part[n] <= booth_pair(a_re, b_re_coded[4 * n +: 5]);
      ii_part[n] <= booth_pair(a_im, b_im_coded[4 * n +: 5]);
      ri_part[n] <= booth_pair(a_re, b_im_coded[4 * n +: 5]);
      ir_part[n] <= booth_pair(a_im, b_re_coded[4 * n +: 5]);
    end
    addend_mul <= addend_op;
  end

  // Real products
  function automatic logic signed [35:0] join_parts(logic signed [3:0][19:0] part);
    return 36'(signed'(part[0])) + (36'(signed'(part[1])) <<< 4)
         + (36'(signed'(part[2])) <<< 8) + (36'(signed'(part[3])) <<< 12);
  endfunction

  logic signed [35:0] rr;
  logic signed [35:0] ii;
  logic signed [35:0] ri;
  logic signed [35:0] ir;
  logic [35:0]        offset_re;
  logic [35:0]        offset_im;
  logic [31:0]        addend_real;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_real <= '0;
    end else begin
      tag_real <= tag_mul;
    end
  end

  // Rounding bias and the 1 of a subtraction
  // The complex sum subtracts one of its products as the ones' complement, so the
  // missing 1 is set up here with the rounding bias. The two meet only in bit 0,
  // for a shift of 1, and then make 2.
  logic [35:0] bias;

  always_comb begin
    bias = '0;
    if (!tag_mul.dot && tag_mul.shift != 6'd0) begin
      bias[tag_mul.shift - 6'd1] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    rr          <= join_parts(rr_part);
    ii          <= join_parts(ii_part);
    ri          <= join_parts(ri_part);
    ir          <= join_parts(ir_part);
    addend_real <= addend_mul;
    offset_re   <= bias;
    offset_im   <= bias;
    if (tag_mul.conj) begin
      offset_im <= bias[0] ? 36'd2 : bias | 36'd1;
    end else begin
      offset_re <= bias[0] ? 36'd2 : bias | 36'd1;
    end
  end

  // Complex sum
  logic signed [35:0] sum_re;
  logic signed [35:0] sum_im;
  logic [31:0]        addend_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_sum <= '0;
    end else begin
      tag_sum <= tag_real;
    end
  end

  always_ff @(posedge clk) begin
    sum_re     <= rr + (tag_real.conj ? ii : ~ii) + signed'(offset_re);
    sum_im     <= ri + (tag_real.conj ? ~ir : ir) + signed'(offset_im);
    addend_sum <= addend_real;
  end

  // Rounding shift
  // The shifted value is clipped to 18 bits, which is exact for the 16-bit
  // subtraction that follows.
  function automatic logic signed [35:0] shift_clip(logic signed [35:0] value, logic [5:0] shift);
    logic signed [35:0] shifted;
    shifted = value >>> shift;
    if (shifted > 36'sd131071) begin
      return 36'sd131071;
    end
    if (shifted < -36'sd131072) begin
      return -36'sd131072;
    end
    return shifted;
  endfunction

  logic signed [35:0] shift_re;
  logic signed [35:0] shift_im;
  logic [31:0]        addend_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_shift <= '0;
    end else begin
      tag_shift <= tag_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_sum.dot) begin
      shift_re <= sum_re;
      shift_im <= sum_im;
    end else begin
      shift_re <= shift_clip(sum_re, tag_sum.shift);
      shift_im <= shift_clip(sum_im, tag_sum.shift);
    end
    addend_shift <= addend_sum;
  end

  // Accumulate or subtract
  logic signed [35:0] addend_re;
  logic signed [35:0] addend_im;
  logic signed [18:0] diff_re;
  logic signed [18:0] diff_im;
  logic               diff_valid;
  logic [3:0]         diff_index;

  assign addend_re = tag_shift.subtract ? 36'(signed'(addend_shift[15:0])) : '0;
  assign addend_im = tag_shift.subtract ? 36'(signed'(addend_shift[31:16])) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      diff_valid <= 1'b0;
      dot_done   <= 1'b0;
    end else begin
      diff_valid <= tag_shift.valid & ~tag_shift.dot;
      dot_done   <= tag_shift.valid & tag_shift.dot & tag_shift.last;
    end
  end

  always_ff @(posedge clk) begin
    diff_index <= tag_shift.index;
    diff_re    <= 19'(tag_shift.subtract ? addend_re - shift_re : shift_re);
    diff_im    <= 19'(tag_shift.subtract ? addend_im - shift_im : shift_im);
    if (tag_shift.valid && tag_shift.dot) begin
      if (tag_shift.first) begin
        acc_re <= 40'(shift_re);
        acc_im <= 40'(shift_im);
      end else begin
        acc_re <= acc_re + 40'(shift_re);
        acc_im <= acc_im + 40'(shift_im);
      end
    end
  end

  // Saturation
  function automatic logic [15:0] saturate16(logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -19'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= diff_valid;
    end
  end

  always_ff @(posedge clk) begin
    res_index <= diff_index;
    res_word  <= {saturate16(diff_im), saturate16(diff_re)};
  end

endmodule

// Complex multiply-accumulate of the Gram-Schmidt unit.
//
// Each cycle takes one complex product op_a * op_b, or conj(op_a) * op_b, through
// seven register stages: operands, partial products (op_b split into bytes), real
// products, the complex sum with the rounding bias, the rounding shift, the
// accumulate or subtract, and saturation. A dot product accumulates into acc over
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
  // The low byte of op_b is unsigned, so it gets a zero ninth bit.
  logic signed [8:0]  b_re_low;
  logic signed [8:0]  b_im_low;
  logic signed [7:0]  b_re_high;
  logic signed [7:0]  b_im_high;

  assign b_re_low  = {1'b0, b_re[7:0]};
  assign b_im_low  = {1'b0, b_im[7:0]};
  assign b_re_high = b_re[15:8];
  assign b_im_high = b_im[15:8];

  logic signed [24:0] rr_low;
  logic signed [23:0] rr_high;
  logic signed [24:0] ii_low;
  logic signed [23:0] ii_high;
  logic signed [24:0] ri_low;
  logic signed [23:0] ri_high;
  logic signed [24:0] ir_low;
  logic signed [23:0] ir_high;
  logic [31:0]        addend_mul;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_mul <= '0;
    end else begin
      tag_mul <= tag_op;
    end
  end

  always_ff @(posedge clk) begin
    rr_low     <= a_re * b_re_low;
    rr_high    <= a_re * b_re_high;
    ii_low     <= a_im * b_im_low;
    ii_high    <= a_im * b_im_high;
    ri_low     <= a_re * b_im_low;
    ri_high    <= a_re * b_im_high;
    ir_low     <= a_im * b_re_low;
    ir_high    <= a_im * b_re_high;
    addend_mul <= addend_op;
  end

  // Real products
  logic signed [35:0] rr;
  logic signed [35:0] ii;
  logic signed [35:0] ri;
  logic signed [35:0] ir;
  logic signed [35:0] bias_real;
  logic [31:0]        addend_real;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_real <= '0;
    end else begin
      tag_real <= tag_mul;
    end
  end

  always_ff @(posedge clk) begin
    rr          <= 36'(rr_low) + (36'(rr_high) <<< 8);
    ii          <= 36'(ii_low) + (36'(ii_high) <<< 8);
    ri          <= 36'(ri_low) + (36'(ri_high) <<< 8);
    ir          <= 36'(ir_low) + (36'(ir_high) <<< 8);
    addend_real <= addend_mul;
    bias_real   <= '0;
    if (!tag_mul.dot && tag_mul.shift != 6'd0) begin
      bias_real[tag_mul.shift - 6'd1] <= 1'b1;
    end
  end

  // Complex sum and rounding bias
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
    if (tag_real.conj) begin
      sum_re <= rr + ii + bias_real;
      sum_im <= ri - ir + bias_real;
    end else begin
      sum_re <= rr - ii + bias_real;
      sum_im <= ri + ir + bias_real;
    end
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

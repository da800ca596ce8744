// Complex multiply-accumulate of the Gram-Schmidt unit.
//
// Each cycle takes one complex product op_a * op_b, or conj(op_a) * op_b, through
// seven register stages: operands, pre-adds, three real products in carry-save
// form, the complex sum, the rounding shift, the accumulate or subtract, and
// saturation. We use k1 = b_re (a_re + a_im), k2 = a_re (b_im - b_re) and
// k3 = a_im (b_re + b_im), so that re = k1 - k3 and im = k1 + k2, and conj only
// changes the sign of a_im. A dot product accumulates into acc over the words of
// an op. The other ops give one word per input, round(product >> shift) or addend
// minus that, saturated to 16-bit I and Q.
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
  tag_t tag_pre;
  tag_t tag_mul;
  tag_t tag_sum;
  tag_t tag_shift;

  // Only valid is reset, since it qualifies the rest.
  always_ff @(posedge clk) begin
    tag_op    <= '{in_valid, in_dot, in_conj, in_subtract, in_first, in_last, in_shift, in_index};
    tag_pre   <= tag_op;
    tag_mul   <= tag_pre;
    tag_sum   <= tag_mul;
    tag_shift <= tag_sum;
    if (!rst_n) begin
      tag_op.valid    <= 1'b0;
      tag_pre.valid   <= 1'b0;
      tag_mul.valid   <= 1'b0;
      tag_sum.valid   <= 1'b0;
      tag_shift.valid <= 1'b0;
    end
  end

  // Operand registers
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic [31:0]        addend_op;

  always_ff @(posedge clk) begin
    a_re      <= in_a[15:0];
    a_im      <= in_a[31:16];
    b_re      <= in_b[15:0];
    b_im      <= in_b[31:16];
    addend_op <= in_addend;
  end

  // Pre-adds and Booth coding
  // Each real product is radix-4 Booth coded on its 16-bit factor. The digits are
  // coded here and registered, since a product that selected its rows straight
  // from the coding logic came out of synthesis about 40% larger. With conj, a_im
  // changes sign, in the pre-add and in every digit of k3.
  typedef struct packed {
    logic [7:0] one;
    logic [7:0] two;
    logic [7:0] negative;
  } booth_t;

  function automatic booth_t booth_code(logic [15:0] factor, logic negate);
    logic [16:0] bits;
    logic [7:0]  one;
    logic [7:0]  two;
    logic [7:0]  negative;
    bits = {factor, 1'b0};
    for (int digit = 0; digit < 8; digit++) begin
      one[digit]      = bits[2 * digit + 1] ^ bits[2 * digit];
      two[digit]      = (bits[2 * digit + 2] & ~bits[2 * digit + 1] & ~bits[2 * digit])
                      | (~bits[2 * digit + 2] & bits[2 * digit + 1] & bits[2 * digit]);
      negative[digit] = bits[2 * digit + 2] ^ negate;
    end
    return {one, two, negative};
  endfunction

  logic signed [16:0] a_pre;
  logic signed [16:0] b_diff;
  logic signed [16:0] b_sum;
  booth_t             b_re_code;
  booth_t             a_re_code;
  booth_t             a_im_code;
  logic [31:0]        addend_pre;

  always_ff @(posedge clk) begin
    a_pre      <= 17'(a_re) + 17'(tag_op.conj ? ~a_im : a_im) + 17'(tag_op.conj);
    b_diff     <= 17'(b_im) - 17'(b_re);
    b_sum      <= 17'(b_re) + 17'(b_im);
    b_re_code  <= booth_code(b_re, 1'b0);
    a_re_code  <= booth_code(a_re, 1'b0);
    a_im_code  <= booth_code(a_im, ~tag_op.conj);
    addend_pre <= addend_op;
  end

  // Real products
  // The eight rows of a product are reduced to a sum and a carry word, kept
  // modulo 2^33 like every later sum. A negative digit selects the ones'
  // complement of its row and adds its 1 in the spare row. Each row is taken
  // with its sign bit inverted, which adds 2^17 at the row's weight, and
  // ROW_SIGNS in the spare row takes those back off.
  typedef struct packed {
    logic [32:0] sum;
    logic [32:0] carry;
  } carry_save_t;

  localparam logic [32:0] ROW_SIGNS = ~(33'h5555 << 17) + 33'd1;

  function automatic carry_save_t compress(logic [32:0] x, logic [32:0] y, logic [32:0] z);
    carry_save_t result;
    result.sum   = x ^ y ^ z;
    result.carry = {(x[31:0] & y[31:0]) | (x[31:0] & z[31:0]) | (y[31:0] & z[31:0]), 1'b0};
    return result;
  endfunction

  function automatic carry_save_t booth_product(logic signed [16:0] value, booth_t code);
    logic [7:0]  one;
    logic [7:0]  two;
    logic [7:0]  negative;
    logic [17:0] row;
    logic [32:0] rows [9];
    carry_save_t low;
    carry_save_t middle;
    carry_save_t high;
    carry_save_t left;
    carry_save_t right;
    carry_save_t last;

    {one, two, negative} = code;
    rows[8] = ROW_SIGNS;
    for (int digit = 0; digit < 8; digit++) begin
      row = '0;
      if (one[digit]) begin
        row = 18'(value);
      end else if (two[digit]) begin
        row = 18'(value) << 1;
      end
      if (negative[digit]) begin
        row = ~row;
      end
      rows[digit]        = 33'({~row[17], row[16:0]}) << (2 * digit);
      rows[8][2 * digit] = negative[digit];
    end

    // Nine rows to two in four levels
    low    = compress(rows[0], rows[1], rows[2]);
    middle = compress(rows[3], rows[4], rows[5]);
    high   = compress(rows[6], rows[7], rows[8]);
    left   = compress(low.sum, low.carry, middle.sum);
    right  = compress(middle.carry, high.sum, high.carry);
    last   = compress(left.sum, left.carry, right.sum);
    return compress(last.sum, last.carry, right.carry);
  endfunction

  carry_save_t k1;
  carry_save_t k2;
  carry_save_t k3;
  logic [31:0] addend_mul;

  always_ff @(posedge clk) begin
    k1         <= booth_product(a_pre, b_re_code);
    k2         <= booth_product(b_diff, a_re_code);
    k3         <= booth_product(b_sum, a_im_code);
    addend_mul <= addend_pre;
  end

  // Complex sum
  // k3 already carries the sign that re needs, -k3 or +k3 with conj. k1 goes last
  // in both sums, because Yosys merges a shared k1.sum + k1.carry into a carry
  // propagate adder ahead of the rest, which made this stage about 230 ps longer
  // in a trial synthesis.
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;
  logic [31:0]        addend_sum;

  always_ff @(posedge clk) begin
    sum_re     <= k3.sum + k3.carry + k1.sum + k1.carry;
    sum_im     <= k2.sum + k2.carry + k1.sum + k1.carry;
    addend_sum <= addend_mul;
  end

  // Rounding shift
  // A shift of h gives the sum >> h and the round bit, bit h-1 of the sum, which
  // the next stage adds as a carry. The shifted value is clipped to 17 bits, which
  // cannot change the saturated result with or without the subtraction. A shift
  // above 32 gives 0, as in the model.
  function automatic logic [17:0] shift_round(logic signed [32:0] value, logic [5:0] shift);
    logic signed [33:0] shifted;
    shifted = {value, 1'b0};
    for (int level = 5; level >= 0; level--) begin
      if (shift[level]) begin
        shifted = shifted >>> (1 << level);
      end
    end
    return shifted[17:0];
  endfunction

  function automatic logic clipped(logic signed [32:0] value, logic [5:0] shift);
    logic found;
    found = 1'b0;
    for (int position = 0; position < 16; position++) begin
      if (value[16 + position] != value[32] && shift <= 6'(position)) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  // The upper bits keep the sum whatever the op, since only a dot product reads them.
  logic signed [32:0] value_re;
  logic signed [32:0] value_im;
  logic               round_re;
  logic               round_im;
  logic [31:0]        addend_shift;
  logic [17:0]        rounded_re;
  logic [17:0]        rounded_im;

  assign rounded_re = shift_round(sum_re, tag_sum.shift);
  assign rounded_im = shift_round(sum_im, tag_sum.shift);

  always_ff @(posedge clk) begin
    value_re[32:17] <= sum_re[32:17];
    value_im[32:17] <= sum_im[32:17];
    round_re        <= rounded_re[0];
    round_im        <= rounded_im[0];
    if (tag_sum.dot) begin
      value_re[16:0] <= sum_re[16:0];
      value_im[16:0] <= sum_im[16:0];
    end else begin
      value_re[16:0] <= clipped(sum_re, tag_sum.shift) ? {sum_re[32], {16{~sum_re[32]}}} : rounded_re[17:1];
      value_im[16:0] <= clipped(sum_im, tag_sum.shift) ? {sum_im[32], {16{~sum_im[32]}}} : rounded_im[17:1];
    end
    addend_shift <= addend_sum;
  end

  // Accumulate or subtract
  // addend - value - round is formed as addend + ~value + ~round. The accumulator
  // holds 37 bits, enough for the 16 words of a dot product.
  logic signed [17:0] base_re;
  logic signed [17:0] base_im;
  logic signed [16:0] term_re;
  logic signed [16:0] term_im;
  logic signed [17:0] diff_re;
  logic signed [17:0] diff_im;
  logic               diff_valid;
  logic [3:0]         diff_index;
  logic signed [36:0] total_re;
  logic signed [36:0] total_im;

  assign base_re = tag_shift.subtract ? 18'(signed'(addend_shift[15:0])) : '0;
  assign base_im = tag_shift.subtract ? 18'(signed'(addend_shift[31:16])) : '0;
  assign term_re = value_re[16:0] ^ {17{tag_shift.subtract}};
  assign term_im = value_im[16:0] ^ {17{tag_shift.subtract}};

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
    diff_re    <= base_re + 18'(term_re) + 18'(round_re ^ tag_shift.subtract);
    diff_im    <= base_im + 18'(term_im) + 18'(round_im ^ tag_shift.subtract);
    if (tag_shift.valid && tag_shift.dot) begin
      if (tag_shift.first) begin
        total_re <= 37'(value_re);
        total_im <= 37'(value_im);
      end else begin
        total_re <= total_re + 37'(value_re);
        total_im <= total_im + 37'(value_im);
      end
    end
  end

  assign acc_re = 40'(total_re);
  assign acc_im = 40'(total_im);

  // Saturation
  function automatic logic [15:0] saturate16(logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -18'sd32768) begin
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

// Complex 12 x 10 product in three register stages.
// The weights are recoded into radix-4 Booth digits as they enter the operand register, so
// each real product has five partial products. The next stage sums the partial products in
// three groups of digits, and the last stage adds the groups.
module mac_lane (
  input  logic               clk,
  input  logic               reset_n,

  input  logic               issue,
  input  logic               valid,
  input  logic [23:0]        sample,
  input  logic [19:0]        weight,

  output logic signed [22:0] product_i,
  output logic signed [22:0] product_q
);

  // Booth digits
  logic [4:0] one_i_next;
  logic [4:0] two_i_next;
  logic [4:0] negative_i_next;
  logic [4:0] one_q_next;
  logic [4:0] two_q_next;
  logic [4:0] negative_q_next;

  for (genvar digit = 0; digit < 5; digit++) begin : g_digit
    logic [2:0] bits_i;
    logic [2:0] bits_q;

    assign bits_i = digit == 0 ? {weight[1:0], 1'b0} : weight[2*digit+1:2*digit-1];
    assign bits_q = digit == 0 ? {weight[11:10], 1'b0} : weight[10+2*digit+1:10+2*digit-1];

    assign one_i_next[digit]      = bits_i[1] ^ bits_i[0];
    assign two_i_next[digit]      = bits_i == 3'b011 || bits_i == 3'b100;
    assign negative_i_next[digit] = bits_i[2];
    assign one_q_next[digit]      = bits_q[1] ^ bits_q[0];
    assign two_q_next[digit]      = bits_q == 3'b011 || bits_q == 3'b100;
    assign negative_q_next[digit] = bits_q[2];
  end

  // Operand register
  logic        operand_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic [4:0]  one_i;
  logic [4:0]  two_i;
  logic [4:0]  negative_i;
  logic [4:0]  one_q;
  logic [4:0]  two_q;
  logic [4:0]  negative_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= issue && valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      sample_i   <= sample[11:0];
      sample_q   <= sample[23:12];
      one_i      <= one_i_next;
      two_i      <= two_i_next;
      negative_i <= negative_i_next;
      one_q      <= one_q_next;
      two_q      <= two_q_next;
      negative_q <= negative_q_next;
    end
  end

  // Partial products
  // Each partial product is 13 bits signed, kept with its sign bit inverted so that it needs
  // no sign extension, and a constant in the sums takes the bias back out. A negative digit
  // inverts the product and adds one at its weight. The Q by Q products enter the I sum with
  // a minus sign, so their digits take the opposite sign.
  function automatic logic [12:0] partial(input logic [11:0] x, input logic one, input logic two,
                                          input logic negative);
    logic [12:0] magnitude;
    logic [12:0] value;
    magnitude = ({13{one}} & {x[11], x}) | ({13{two}} & {x, 1'b0});
    value     = negative ? ~magnitude : magnitude;
    return {!value[12], value[11:0]};
  endfunction

  logic [4:0][12:0] ii;
  logic [4:0][12:0] qq;
  logic [4:0][12:0] iq;
  logic [4:0][12:0] qi;
  logic [4:0]       ii_round;
  logic [4:0]       qq_round;
  logic [4:0]       iq_round;
  logic [4:0]       qi_round;

  for (genvar digit = 0; digit < 5; digit++) begin : g_partial
    assign ii[digit]       = partial(sample_i, one_i[digit], two_i[digit], negative_i[digit]);
    assign qq[digit]       = partial(sample_q, one_q[digit], two_q[digit], !negative_q[digit]);
    assign iq[digit]       = partial(sample_i, one_q[digit], two_q[digit], negative_q[digit]);
    assign qi[digit]       = partial(sample_q, one_i[digit], two_i[digit], negative_i[digit]);
    assign ii_round[digit] = negative_i[digit];
    assign qq_round[digit] = !negative_q[digit];
    assign iq_round[digit] = negative_q[digit];
    assign qi_round[digit] = negative_i[digit];
  end

  // Digit group sums
  // Digits 0 and 1, 2 and 3, and 4 are summed apart, for I and for Q, which keeps both
  // logic stages near the same depth. Every biased partial product adds 4096 at its own
  // weight, and the constants below take that back out of each group.
  localparam logic [16:0] PAIR_BIAS   = 17'(-40960);
  localparam logic [14:0] SINGLE_BIAS = 15'(-8192);

  logic        group_valid;
  logic [16:0] low_i;
  logic [16:0] low_q;
  logic [16:0] middle_i;
  logic [16:0] middle_q;
  logic [14:0] high_i;
  logic [14:0] high_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      low_i    <= 17'(ii[0]) + 17'(qq[0]) + (17'(ii[1]) << 2) + (17'(qq[1]) << 2)
                + 17'({ii_round[1], 1'b0, ii_round[0]}) + 17'({qq_round[1], 1'b0, qq_round[0]})
                + PAIR_BIAS;
      low_q    <= 17'(iq[0]) + 17'(qi[0]) + (17'(iq[1]) << 2) + (17'(qi[1]) << 2)
                + 17'({iq_round[1], 1'b0, iq_round[0]}) + 17'({qi_round[1], 1'b0, qi_round[0]})
                + PAIR_BIAS;
      middle_i <= 17'(ii[2]) + 17'(qq[2]) + (17'(ii[3]) << 2) + (17'(qq[3]) << 2)
                + 17'({ii_round[3], 1'b0, ii_round[2]}) + 17'({qq_round[3], 1'b0, qq_round[2]})
                + PAIR_BIAS;
      middle_q <= 17'(iq[2]) + 17'(qi[2]) + (17'(iq[3]) << 2) + (17'(qi[3]) << 2)
                + 17'({iq_round[3], 1'b0, iq_round[2]}) + 17'({qi_round[3], 1'b0, qi_round[2]})
                + PAIR_BIAS;
      high_i   <= 15'(ii[4]) + 15'(qq[4]) + 15'(ii_round[4]) + 15'(qq_round[4]) + SINGLE_BIAS;
      high_q   <= 15'(iq[4]) + 15'(qi[4]) + 15'(iq_round[4]) + 15'(qi_round[4]) + SINGLE_BIAS;
    end
  end

  // Complex product
  always_ff @(posedge clk) begin
    if (group_valid) begin
      product_i <= 23'(signed'(low_i)) + (23'(signed'(middle_i)) <<< 4)
                 + (23'(signed'(high_i)) <<< 8);
      product_q <= 23'(signed'(low_q)) + (23'(signed'(middle_q)) <<< 4)
                 + (23'(signed'(high_q)) <<< 8);
    end
  end

endmodule

// Reciprocal square root for the Gram-Schmidt norms.
//
// For n > 0 it gives mantissa and t with 1 / sqrt(n) close to mantissa * 2^-(15 + t).
// n is normalized by an even shift to a 16-bit value in [2^14, 2^16), a table
// indexed by its top 7 bits gives a 9-bit seed and its square, and one Newton
// step y (3 - u y^2) / 2 refines it. Eight register stages from start to done,
// with every product split in halves of 9 bits.
module gs_rsqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [35:0] n,
  output logic        done,
  output logic [14:0] mantissa,
  output logic [4:0]  t
);

  logic [7:0] valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[6:0], start};
    end
  end

  assign done = valid_q[7];

  // Half bit length
  logic [35:0] n_norm;
  logic [4:0]  t_norm;
  logic        zero_norm;

  function automatic logic [4:0] half_length(logic [35:0] value);
    logic [5:0] top;
    top = '0;
    for (int bit_index = 0; bit_index < 36; bit_index++) begin
      if (value[bit_index]) begin
        top = 6'(bit_index);
      end
    end
    return top[5:1];
  endfunction

  always_ff @(posedge clk) begin
    n_norm    <= n;
    t_norm    <= half_length(n);
    zero_norm <= n == '0;
  end

  // Even shift to [2^14, 2^16)
  logic [15:0] normal;
  logic [4:0]  t_normal;
  logic        zero_normal;
  logic [5:0]  double_t;

  assign double_t = {t_norm, 1'b0};

  always_ff @(posedge clk) begin
    if (double_t <= 6'd14) begin
      normal <= 16'(n_norm << (6'd14 - double_t));
    end else begin
      normal <= 16'(n_norm >> (double_t - 6'd14));
    end
    t_normal    <= t_norm;
    zero_normal <= zero_norm;
  end

  // Seed table
  // Values are round(512 / sqrt(u)) at the middle of each interval of u = normal / 2^14,
  // printed by the model (gs.py seed-table).
  logic [26:0] seed;

  always_comb begin
    case (normal[15:9])
      7'd32: seed = {9'd508, 18'd258064};
      7'd33: seed = {9'd500, 18'd250000};
      7'd34: seed = {9'd493, 18'd243049};
      7'd35: seed = {9'd486, 18'd236196};
      7'd36: seed = {9'd479, 18'd229441};
      7'd37: seed = {9'd473, 18'd223729};
      7'd38: seed = {9'd467, 18'd218089};
      7'd39: seed = {9'd461, 18'd212521};
      7'd40: seed = {9'd455, 18'd207025};
      7'd41: seed = {9'd450, 18'd202500};
      7'd42: seed = {9'd444, 18'd197136};
      7'd43: seed = {9'd439, 18'd192721};
      7'd44: seed = {9'd434, 18'd188356};
      7'd45: seed = {9'd429, 18'd184041};
      7'd46: seed = {9'd425, 18'd180625};
      7'd47: seed = {9'd420, 18'd176400};
      7'd48: seed = {9'd416, 18'd173056};
      7'd49: seed = {9'd412, 18'd169744};
      7'd50: seed = {9'd408, 18'd166464};
      7'd51: seed = {9'd404, 18'd163216};
      7'd52: seed = {9'd400, 18'd160000};
      7'd53: seed = {9'd396, 18'd156816};
      7'd54: seed = {9'd392, 18'd153664};
      7'd55: seed = {9'd389, 18'd151321};
      7'd56: seed = {9'd385, 18'd148225};
      7'd57: seed = {9'd382, 18'd145924};
      7'd58: seed = {9'd379, 18'd143641};
      7'd59: seed = {9'd375, 18'd140625};
      7'd60: seed = {9'd372, 18'd138384};
      7'd61: seed = {9'd369, 18'd136161};
      7'd62: seed = {9'd366, 18'd133956};
      7'd63: seed = {9'd363, 18'd131769};
      7'd64: seed = {9'd361, 18'd130321};
      7'd65: seed = {9'd358, 18'd128164};
      7'd66: seed = {9'd355, 18'd126025};
      7'd67: seed = {9'd353, 18'd124609};
      7'd68: seed = {9'd350, 18'd122500};
      7'd69: seed = {9'd347, 18'd120409};
      7'd70: seed = {9'd345, 18'd119025};
      7'd71: seed = {9'd343, 18'd117649};
      7'd72: seed = {9'd340, 18'd115600};
      7'd73: seed = {9'd338, 18'd114244};
      7'd74: seed = {9'd336, 18'd112896};
      7'd75: seed = {9'd333, 18'd110889};
      7'd76: seed = {9'd331, 18'd109561};
      7'd77: seed = {9'd329, 18'd108241};
      7'd78: seed = {9'd327, 18'd106929};
      7'd79: seed = {9'd325, 18'd105625};
      7'd80: seed = {9'd323, 18'd104329};
      7'd81: seed = {9'd321, 18'd103041};
      7'd82: seed = {9'd319, 18'd101761};
      7'd83: seed = {9'd317, 18'd100489};
      7'd84: seed = {9'd315, 18'd99225};
      7'd85: seed = {9'd313, 18'd97969};
      7'd86: seed = {9'd311, 18'd96721};
      7'd87: seed = {9'd310, 18'd96100};
      7'd88: seed = {9'd308, 18'd94864};
      7'd89: seed = {9'd306, 18'd93636};
      7'd90: seed = {9'd304, 18'd92416};
      7'd91: seed = {9'd303, 18'd91809};
      7'd92: seed = {9'd301, 18'd90601};
      7'd93: seed = {9'd300, 18'd90000};
      7'd94: seed = {9'd298, 18'd88804};
      7'd95: seed = {9'd296, 18'd87616};
      7'd96: seed = {9'd295, 18'd87025};
      7'd97: seed = {9'd293, 18'd85849};
      7'd98: seed = {9'd292, 18'd85264};
      7'd99: seed = {9'd290, 18'd84100};
      7'd100: seed = {9'd289, 18'd83521};
      7'd101: seed = {9'd287, 18'd82369};
      7'd102: seed = {9'd286, 18'd81796};
      7'd103: seed = {9'd285, 18'd81225};
      7'd104: seed = {9'd283, 18'd80089};
      7'd105: seed = {9'd282, 18'd79524};
      7'd106: seed = {9'd281, 18'd78961};
      7'd107: seed = {9'd279, 18'd77841};
      7'd108: seed = {9'd278, 18'd77284};
      7'd109: seed = {9'd277, 18'd76729};
      7'd110: seed = {9'd276, 18'd76176};
      7'd111: seed = {9'd274, 18'd75076};
      7'd112: seed = {9'd273, 18'd74529};
      7'd113: seed = {9'd272, 18'd73984};
      7'd114: seed = {9'd271, 18'd73441};
      7'd115: seed = {9'd269, 18'd72361};
      7'd116: seed = {9'd268, 18'd71824};
      7'd117: seed = {9'd267, 18'd71289};
      7'd118: seed = {9'd266, 18'd70756};
      7'd119: seed = {9'd265, 18'd70225};
      7'd120: seed = {9'd264, 18'd69696};
      7'd121: seed = {9'd263, 18'd69169};
      7'd122: seed = {9'd262, 18'd68644};
      7'd123: seed = {9'd261, 18'd68121};
      7'd124: seed = {9'd260, 18'd67600};
      7'd125: seed = {9'd259, 18'd67081};
      7'd126: seed = {9'd258, 18'd66564};
      7'd127: seed = {9'd257, 18'd66049};
      default: seed = '0;
    endcase
  end

  logic [15:0] normal_seed;
  logic [8:0]  seed_value;
  logic [17:0] seed_square;
  logic [4:0]  t_seed;
  logic        zero_seed;

  always_ff @(posedge clk) begin
    normal_seed <= normal;
    seed_value  <= seed[26:18];
    seed_square <= seed[17:0];
    t_seed      <= t_normal;
    zero_seed   <= zero_normal;
  end

  // u * seed^2, in two halves of the square
  logic [24:0] product_low;
  logic [24:0] product_high;
  logic [8:0]  seed_product;
  logic [4:0]  t_product;
  logic        zero_product;

  always_ff @(posedge clk) begin
    product_low  <= normal_seed * seed_square[8:0];
    product_high <= normal_seed * seed_square[17:9];
    seed_product <= seed_value;
    t_product    <= t_seed;
    zero_product <= zero_seed;
  end

  logic [33:0] square_full;
  logic [17:0] square;
  logic [8:0]  seed_square_stage;
  logic [4:0]  t_square;
  logic        zero_square;

  assign square_full = 34'(product_low) + (34'(product_high) << 9);

  always_ff @(posedge clk) begin
    square            <= 18'(square_full >> 16);
    seed_square_stage <= seed_product;
    t_square          <= t_product;
    zero_square       <= zero_product;
  end

  // Newton step: seed * (3 * 2^16 - square), as seed * 3 * 2^16 minus two 9 x 9 products
  logic [17:0] part_low;
  logic [17:0] part_high;
  logic [8:0]  seed_part;
  logic [4:0]  t_part;
  logic        zero_part;

  always_ff @(posedge clk) begin
    part_low  <= seed_square_stage * square[8:0];
    part_high <= seed_square_stage * square[17:9];
    seed_part <= seed_square_stage;
    t_part    <= t_square;
    zero_part <= zero_square;
  end

  logic [26:0] refined;
  logic [4:0]  t_refined;
  logic        zero_refined;

  always_ff @(posedge clk) begin
    refined      <= 27'((27'(seed_part) << 17) + (27'(seed_part) << 16) - 27'(part_low) - (27'(part_high) << 9));
    t_refined    <= t_part;
    zero_refined <= zero_part;
  end

  // Round and clamp
  logic [15:0] rounded;

  assign rounded = 16'((refined + 27'd1024) >> 11);

  always_ff @(posedge clk) begin
    if (zero_refined) begin
      mantissa <= '0;
      t        <= '0;
    end else begin
      mantissa <= rounded[15] ? 15'h7FFF : rounded[14:0];
      t        <= t_refined;
    end
  end

endmodule

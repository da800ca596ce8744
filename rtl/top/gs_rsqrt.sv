// Reciprocal square root for the Gram-Schmidt norms.
//
// For n > 0 it gives mantissa and t with 1 / sqrt(n) close to mantissa * 2^-(15 + t).
// n is normalized by an even shift to a 16-bit u in [2^14, 2^16), a table indexed
// by its top 7 bits gives a 9-bit seed c, and one Newton step c (3 - u c^2) / 2
// refines it. The unit is sequential. One work register and one 25 x 9 multiplier
// take the three products u c, u c^2 and c (u c^2 >> 16) in turn, and done comes
// eight cycles after start.
module gs_rsqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [35:0] n,
  output logic        done,
  output logic [14:0] mantissa,
  output logic [4:0]  t
);

  // Step counter
  // A start while a root is in progress would corrupt it, since every step
  // overwrites the work register. gs_unit starts a root only on the result of a
  // NORM, and two NORMs are at least 6 slots apart.
  logic [2:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
      done <= 1'b0;
    end else begin
      if (start || step != 3'd0) begin
        step <= step + 3'd1;
      end
      done <= step == 3'd7;
    end
  end

  // Half bit length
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

  // Even shift to [2^14, 2^16)
  logic [35:0] work;
  logic [15:0] normal;

  assign normal = 16'({work, 14'd0} >> {t, 1'b0});

  // Seed table
  // Values are round(512 / sqrt(u)) at the middle of each interval of u = normal / 2^14,
  // the seed column printed by the model (gs.py seed-table). Index 0 gives seed 0,
  // which carries n = 0 through to mantissa 0.
  logic [8:0] seed;
  logic [8:0] seed_value;

  always_comb begin
    case (work[15:9])
      7'd32: seed_value = 9'd508;
      7'd33: seed_value = 9'd500;
      7'd34: seed_value = 9'd493;
      7'd35: seed_value = 9'd486;
      7'd36: seed_value = 9'd479;
      7'd37: seed_value = 9'd473;
      7'd38: seed_value = 9'd467;
      7'd39: seed_value = 9'd461;
      7'd40: seed_value = 9'd455;
      7'd41: seed_value = 9'd450;
      7'd42: seed_value = 9'd444;
      7'd43: seed_value = 9'd439;
      7'd44: seed_value = 9'd434;
      7'd45: seed_value = 9'd429;
      7'd46: seed_value = 9'd425;
      7'd47: seed_value = 9'd420;
      7'd48: seed_value = 9'd416;
      7'd49: seed_value = 9'd412;
      7'd50: seed_value = 9'd408;
      7'd51: seed_value = 9'd404;
      7'd52: seed_value = 9'd400;
      7'd53: seed_value = 9'd396;
      7'd54: seed_value = 9'd392;
      7'd55: seed_value = 9'd389;
      7'd56: seed_value = 9'd385;
      7'd57: seed_value = 9'd382;
      7'd58: seed_value = 9'd379;
      7'd59: seed_value = 9'd375;
      7'd60: seed_value = 9'd372;
      7'd61: seed_value = 9'd369;
      7'd62: seed_value = 9'd366;
      7'd63: seed_value = 9'd363;
      7'd64: seed_value = 9'd361;
      7'd65: seed_value = 9'd358;
      7'd66: seed_value = 9'd355;
      7'd67: seed_value = 9'd353;
      7'd68: seed_value = 9'd350;
      7'd69: seed_value = 9'd347;
      7'd70: seed_value = 9'd345;
      7'd71: seed_value = 9'd343;
      7'd72: seed_value = 9'd340;
      7'd73: seed_value = 9'd338;
      7'd74: seed_value = 9'd336;
      7'd75: seed_value = 9'd333;
      7'd76: seed_value = 9'd331;
      7'd77: seed_value = 9'd329;
      7'd78: seed_value = 9'd327;
      7'd79: seed_value = 9'd325;
      7'd80: seed_value = 9'd323;
      7'd81: seed_value = 9'd321;
      7'd82: seed_value = 9'd319;
      7'd83: seed_value = 9'd317;
      7'd84: seed_value = 9'd315;
      7'd85: seed_value = 9'd313;
      7'd86: seed_value = 9'd311;
      7'd87: seed_value = 9'd310;
      7'd88: seed_value = 9'd308;
      7'd89: seed_value = 9'd306;
      7'd90: seed_value = 9'd304;
      7'd91: seed_value = 9'd303;
      7'd92: seed_value = 9'd301;
      7'd93: seed_value = 9'd300;
      7'd94: seed_value = 9'd298;
      7'd95: seed_value = 9'd296;
      7'd96: seed_value = 9'd295;
      7'd97: seed_value = 9'd293;
      7'd98: seed_value = 9'd292;
      7'd99: seed_value = 9'd290;
      7'd100: seed_value = 9'd289;
      7'd101: seed_value = 9'd287;
      7'd102: seed_value = 9'd286;
      7'd103: seed_value = 9'd285;
      7'd104: seed_value = 9'd283;
      7'd105: seed_value = 9'd282;
      7'd106: seed_value = 9'd281;
      7'd107: seed_value = 9'd279;
      7'd108: seed_value = 9'd278;
      7'd109: seed_value = 9'd277;
      7'd110: seed_value = 9'd276;
      7'd111: seed_value = 9'd274;
      7'd112: seed_value = 9'd273;
      7'd113: seed_value = 9'd272;
      7'd114: seed_value = 9'd271;
      7'd115: seed_value = 9'd269;
      7'd116: seed_value = 9'd268;
      7'd117: seed_value = 9'd267;
      7'd118: seed_value = 9'd266;
      7'd119: seed_value = 9'd265;
      7'd120: seed_value = 9'd264;
      7'd121: seed_value = 9'd263;
      7'd122: seed_value = 9'd262;
      7'd123: seed_value = 9'd261;
      7'd124: seed_value = 9'd260;
      7'd125: seed_value = 9'd259;
      7'd126: seed_value = 9'd258;
      7'd127: seed_value = 9'd257;
      default: seed_value = '0;
    endcase
  end

  // Shared multiplier
  // The product is written as a sum of one masked row per seed bit. As a plain
  // product it takes the Booth map from -booth, which came out 580 cells larger
  // here and no faster.
  logic [33:0] product;

  always_comb begin
    product = '0;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      product = product + ({34{seed[bit_index]}} & (34'(work[24:0]) << bit_index));
    end
  end

  // Newton step and rounding
  // c (3 x 2^16 - a) is taken as 3c x 2^16 minus the last product, with the
  // rounding bias 2^10 in the zero low bits of 3c x 2^16.
  logic [26:0] refined;

  assign refined = {11'(seed) + {1'b0, seed, 1'b0}, 16'h0400} - work[26:0];

  // Steps
  // Step 4 keeps only a = u c^2 >> 16, so every product takes its first factor
  // from the low 25 bits of the work register.
  always_ff @(posedge clk) begin
    case (step)
      3'd0: begin
        if (start) begin
          work <= n;
          t    <= half_length(n);
        end
      end
      3'd1: work <= 36'(normal);
      3'd2: seed <= seed_value;
      3'd3: work <= 36'(product);
      3'd4: work <= 36'(product[33:16]);
      3'd5: work <= 36'(product);
      3'd6: work <= 36'(refined[26] ? 15'h7FFF : refined[25:11]);
      default: ;
    endcase
  end

  assign mantissa = work[14:0];

endmodule

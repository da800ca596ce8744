// Lane products into layer sums.
// A layer's products arrive over several cycles, and with 5 lanes one cycle can finish a
// layer and start the next. The issue tag marks the lanes of each, so we add the first group
// into the running sum and emit it, and the second group becomes the new running sum.
module mac_sum #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   reset_n,

  input  logic                   tag_valid,
  input  logic                   tag_end,
  input  logic [LANES-1:0]       tag_first,
  input  logic [LANES-1:0]       tag_second,
  input  logic [2:0]             tag_layer,
  input  logic [16:0]            tag_subcarrier,
  input  logic [4:0]             tag_shift,

  input  logic [LANES-1:0][22:0] product_i,
  input  logic [LANES-1:0][22:0] product_q,

  output logic                   sum_valid,
  output logic signed [26:0]     sum_i,
  output logic signed [26:0]     sum_q,
  output logic [2:0]             sum_layer,
  output logic [16:0]            sum_subcarrier,
  output logic [4:0]             sum_shift,

  output logic                   busy
);

  localparam int TAG_BITS  = 26 + 2 * LANES;
  localparam int PART_BITS = 23 + $clog2(LANES);

  // Tag delay to meet the lane products
  // The tag is registered with the lane operands, and a product appears two cycles later.
  localparam int DELAY = 2;

  logic [DELAY-1:0]               delay_valid;
  logic [DELAY-1:0][TAG_BITS-1:0] delay_tag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-2:0], tag_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid) begin
      delay_tag[0] <= {tag_end, tag_first, tag_second, tag_layer, tag_subcarrier, tag_shift};
    end
  end

  for (genvar stage = 1; stage < DELAY; stage++) begin : g_delay
    always_ff @(posedge clk) begin
      if (delay_valid[stage-1]) begin
        delay_tag[stage] <= delay_tag[stage-1];
      end
    end
  end

  logic             lanes_valid;
  logic             lanes_end;
  logic [LANES-1:0] lanes_first;
  logic [LANES-1:0] lanes_second;
  logic [2:0]       lanes_layer;
  logic [16:0]      lanes_subcarrier;
  logic [4:0]       lanes_shift;

  assign lanes_valid = delay_valid[DELAY-1];
  assign {lanes_end, lanes_first, lanes_second, lanes_layer, lanes_subcarrier, lanes_shift}
      = delay_tag[DELAY-1];

  // Lane groups
  // When LANES divides 16 a layer never ends inside a cycle, and the second group is empty.
  localparam bit SPLIT = (16 % LANES) != 0;

  logic [LANES-1:0][PART_BITS-1:0] first_lane_i;
  logic [LANES-1:0][PART_BITS-1:0] first_lane_q;
  logic [LANES-1:0][PART_BITS-1:0] second_lane_i;
  logic [LANES-1:0][PART_BITS-1:0] second_lane_q;
  logic signed [PART_BITS-1:0]     first_i;
  logic signed [PART_BITS-1:0]     first_q;
  logic signed [PART_BITS-1:0]     second_i;
  logic signed [PART_BITS-1:0]     second_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [PART_BITS-1:0] wide_i;
    logic [PART_BITS-1:0] wide_q;

    assign wide_i              = PART_BITS'(signed'(product_i[lane]));
    assign wide_q              = PART_BITS'(signed'(product_q[lane]));
    assign first_lane_i[lane]  = lanes_first[lane] ? wide_i : '0;
    assign first_lane_q[lane]  = lanes_first[lane] ? wide_q : '0;
    assign second_lane_i[lane] = SPLIT && lanes_second[lane] ? wide_i : '0;
    assign second_lane_q[lane] = SPLIT && lanes_second[lane] ? wide_q : '0;
  end

  always_comb begin
    first_i  = '0;
    first_q  = '0;
    second_i = '0;
    second_q = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      first_i  = first_i + first_lane_i[lane];
      first_q  = first_q + first_lane_q[lane];
      second_i = second_i + second_lane_i[lane];
      second_q = second_q + second_lane_q[lane];
    end
  end

  logic                        part_valid;
  logic                        part_end;
  logic [2:0]                  part_layer;
  logic [16:0]                 part_subcarrier;
  logic [4:0]                  part_shift;
  logic signed [PART_BITS-1:0] part_first_i;
  logic signed [PART_BITS-1:0] part_first_q;
  logic signed [PART_BITS-1:0] part_second_i;
  logic signed [PART_BITS-1:0] part_second_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= lanes_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lanes_valid) begin
      part_end        <= lanes_end;
      part_layer      <= lanes_layer;
      part_subcarrier <= lanes_subcarrier;
      part_shift      <= lanes_shift;
      part_first_i    <= first_i;
      part_first_q    <= first_q;
      part_second_i   <= second_i;
      part_second_q   <= second_q;
    end
  end

  // Running sum
  logic signed [26:0] running_i;
  logic signed [26:0] running_q;
  logic signed [26:0] total_i;
  logic signed [26:0] total_q;

  assign total_i = running_i + 27'(part_first_i);
  assign total_q = running_q + 27'(part_first_q);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running_i <= '0;
      running_q <= '0;
    end else if (part_valid) begin
      running_i <= part_end ? 27'(part_second_i) : total_i;
      running_q <= part_end ? 27'(part_second_q) : total_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= part_valid && part_end;
    end
  end

  always_ff @(posedge clk) begin
    if (part_valid && part_end) begin
      sum_i          <= total_i;
      sum_q          <= total_q;
      sum_layer      <= part_layer;
      sum_subcarrier <= part_subcarrier;
      sum_shift      <= part_shift;
    end
  end

  assign busy = |delay_valid || part_valid || sum_valid;

endmodule

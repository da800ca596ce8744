// Rounding, shift and saturation of layer sums, and layer pairing into beats
module out_fmt (
  input  logic               clk,
  input  logic               reset_n,

  input  logic               sum_valid,
  input  logic signed [26:0] sum_i,
  input  logic signed [26:0] sum_q,
  input  logic [2:0]         sum_layer,
  input  logic [16:0]        sum_subcarrier,
  input  logic [4:0]         sum_shift,

  output logic               beat_valid,
  output logic [63:0]        beat_data,
  output logic [1:0]         beat_pair,
  output logic [16:0]        beat_subcarrier,

  output logic               busy
);

  // Rounding term
  logic [27:0] half;

  assign half = sum_shift == 5'd0 ? 28'd0 : 28'd1 << (sum_shift - 5'd1);

  logic               round_valid;
  logic signed [27:0] round_i;
  logic signed [27:0] round_q;
  logic [2:0]         round_layer;
  logic [16:0]        round_subcarrier;
  logic [4:0]         round_shift;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      round_i          <= 28'(sum_i) + signed'(half);
      round_q          <= 28'(sum_q) + signed'(half);
      round_layer      <= sum_layer;
      round_subcarrier <= sum_subcarrier;
      round_shift      <= sum_shift;
    end
  end

  // Shift and saturation
  function automatic logic [15:0] clip(input logic signed [27:0] value);
    if (value > 28'sd32767) begin
      return 16'h7fff;
    end else if (value < -28'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  logic signed [27:0] shifted_i;
  logic signed [27:0] shifted_q;

  assign shifted_i = round_i >>> round_shift;
  assign shifted_q = round_q >>> round_shift;

  logic        layer_valid;
  logic [31:0] layer_data;
  logic [2:0]  layer_index;
  logic [16:0] layer_subcarrier;
  logic [31:0] even_data;
  logic        even_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      layer_valid <= 1'b0;
    end else begin
      layer_valid <= round_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (round_valid) begin
      layer_data       <= {clip(shifted_q), clip(shifted_i)};
      layer_index      <= round_layer;
      layer_subcarrier <= round_subcarrier;
    end
  end

  // Layer pairs
  always_ff @(posedge clk) begin
    if (layer_valid && !layer_index[0]) begin
      even_data <= layer_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      even_pending <= 1'b0;
    end else if (layer_valid) begin
      even_pending <= !layer_index[0];
    end
  end

  assign beat_valid      = layer_valid && layer_index[0];
  assign beat_data       = {layer_data, even_data};
  assign beat_pair       = layer_index[2:1];
  assign beat_subcarrier = layer_subcarrier;

  assign busy = round_valid || layer_valid || even_pending;

endmodule

// Window reads and product issue.
// We read the 16 port samples of each subcarrier, one row a cycle, into one of two sample
// vectors, and issue LANES products a cycle from them in the order subcarrier, layer, port.
// With 5 lanes a cycle can run from the end of one subcarrier into the next, and then it
// needs both vectors. The last cycle of a window leaves the lanes past its end idle.
module win_rd #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic [3:0]             out_shift,

  input  logic [1:0]             window_full,
  input  logic [1:0][6:0]        window_prb,
  input  logic [1:0][3:0]        window_symbol,
  input  logic [1:0][1:0]        window_last_prb,
  input  logic [1:0]             window_mark,
  output logic [1:0]             window_release,
  output logic                   lnk_credit,

  output logic [1:0]             read_enable,
  output logic [7:0]             read_addr,
  input  logic [1:0][127:0]      read_data,

  output logic                   open_valid,
  output logic                   open_mark,
  output logic [1:0]             open_last_prb,
  output logic [3:0]             open_slot,

  input  logic                   weights_ready,
  input  logic [4:0]             weights_exponent,
  output logic                   issue,

  input  logic                   packet_space,
  output logic                   packet_reserve,

  output logic [LANES-1:0]       lane_valid,
  output logic [LANES-1:0][23:0] lane_sample,

  output logic                   tag_valid,
  output logic                   tag_end,
  output logic [LANES-1:0]       tag_first,
  output logic [LANES-1:0]       tag_second,
  output logic [2:0]             tag_layer,
  output logic [16:0]            tag_subcarrier,
  output logic [4:0]             tag_shift,

  output logic                   busy
);

  // Fill state
  logic       fill_active;
  logic       fill_window;
  logic [6:0] fill_prb_base;
  logic [3:0] fill_symbol;
  logic [1:0] fill_last_prb;
  logic [1:0] fill_prb;
  logic [3:0] fill_subcarrier;
  logic       fill_reading;
  logic [3:0] fill_port;
  logic       fill_buffer;

  logic [1:0] vector_owned;
  logic [1:0] vector_full;

  logic       window_open;
  logic       read_start;
  logic       read_last_port;
  logic       fill_last_subcarrier;

  assign window_open          = !fill_active && window_full[fill_window];
  assign read_start           = fill_active && !fill_reading && !vector_owned[fill_buffer];
  assign read_last_port       = fill_reading && fill_port == 4'd15;
  assign fill_last_subcarrier = fill_prb == fill_last_prb && fill_subcarrier == 4'd11;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_active  <= 1'b0;
      fill_window  <= 1'b0;
      fill_reading <= 1'b0;
      fill_buffer  <= 1'b0;
    end else begin
      if (window_open) begin
        fill_active <= 1'b1;
      end else if (read_last_port && fill_last_subcarrier) begin
        fill_active <= 1'b0;
        fill_window <= !fill_window;
      end
      if (read_start) begin
        fill_reading <= 1'b1;
      end else if (read_last_port) begin
        fill_reading <= 1'b0;
        fill_buffer  <= !fill_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_open) begin
      fill_prb_base   <= window_prb[fill_window];
      fill_symbol     <= window_symbol[fill_window];
      fill_last_prb   <= window_last_prb[fill_window];
      fill_prb        <= 2'd0;
      fill_subcarrier <= 4'd0;
    end else if (read_last_port) begin
      if (fill_subcarrier == 4'd11) begin
        fill_prb        <= fill_prb + 2'd1;
        fill_subcarrier <= 4'd0;
      end else begin
        fill_subcarrier <= fill_subcarrier + 4'd1;
      end
    end
    if (read_start) begin
      fill_port <= 4'd0;
    end else if (fill_reading) begin
      fill_port <= fill_port + 4'd1;
    end
  end

  // Window start towards the weight reader
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open_valid <= 1'b0;
    end else begin
      open_valid <= window_open;
    end
  end

  logic [6:0] open_prb;

  assign open_prb = window_prb[fill_window];

  always_ff @(posedge clk) begin
    if (window_open) begin
      open_mark     <= window_mark[fill_window];
      open_last_prb <= window_last_prb[fill_window];
      open_slot     <= open_prb[6:3];
    end
  end

  // Row read
  logic [3:0] quad;
  logic       read_valid;
  logic       read_window;
  logic       read_buffer;
  logic [3:0] read_port;
  logic [1:0] read_select;
  logic       read_last;

  assign quad = 4'(fill_prb) * 4'd3 + 4'(fill_subcarrier[3:2]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= fill_reading;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_reading) begin
      read_addr   <= {quad, fill_port};
      read_window <= fill_window;
      read_buffer <= fill_buffer;
      read_port   <= fill_port;
      read_select <= fill_subcarrier[1:0];
      read_last   <= read_last_port && fill_last_subcarrier;
    end
  end

  assign read_enable = {read_valid && read_window, read_valid && !read_window};

  // Window release and link credit
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lnk_credit     <= 1'b0;
      window_release <= 2'b00;
    end else begin
      lnk_credit     <= read_valid && read_last;
      window_release <= {read_valid && read_last && read_window,
                         read_valid && read_last && !read_window};
    end
  end

  // Sample capture
  logic         data_valid;
  logic         data_window;
  logic         data_buffer;
  logic [3:0]   data_port;
  logic [1:0]   data_select;
  logic [127:0] data_word;
  logic [95:0]  data_row;

  logic         sample_valid;
  logic         sample_buffer;
  logic [3:0]   sample_port;
  logic [23:0]  sample;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_valid   <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      data_valid   <= read_valid;
      sample_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      data_window <= read_window;
      data_buffer <= read_buffer;
      data_port   <= read_port;
      data_select <= read_select;
    end
  end

  assign data_word = read_data[data_window];
  assign data_row  = data_word[95:0];

  always_ff @(posedge clk) begin
    if (data_valid) begin
      sample        <= data_row[24*data_select +: 24];
      sample_buffer <= data_buffer;
      sample_port   <= data_port;
    end
  end

  // Sample vectors
  logic [1:0][15:0][23:0] vector;
  logic [1:0]             vector_last;
  logic [1:0][16:0]       vector_subcarrier;

  logic                   issue_buffer;
  logic                   subcarrier_done;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar port = 0; port < 16; port++) begin : g_port
      always_ff @(posedge clk) begin
        if (sample_valid && sample_buffer == buffer && sample_port == port) begin
          vector[buffer][port] <= sample;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (read_start && fill_buffer == buffer) begin
        vector_last[buffer]       <= fill_last_subcarrier;
        vector_subcarrier[buffer] <= {fill_symbol, fill_subcarrier, fill_prb_base, fill_prb};
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        vector_owned[buffer] <= 1'b0;
        vector_full[buffer]  <= 1'b0;
      end else begin
        if (read_start && fill_buffer == buffer) begin
          vector_owned[buffer] <= 1'b1;
        end else if (issue && subcarrier_done && issue_buffer == buffer) begin
          vector_owned[buffer] <= 1'b0;
        end
        if (sample_valid && sample_buffer == buffer && sample_port == 4'd15) begin
          vector_full[buffer] <= 1'b1;
        end else if (issue && subcarrier_done && issue_buffer == buffer) begin
          vector_full[buffer] <= 1'b0;
        end
      end
    end
  end

  // Issue position
  // When LANES divides 16 no cycle spans two layers, and we keep the position in steps of
  // LANES so that its low bits are constant and the sample selects shrink to that case.
  localparam bit SPLIT     = (16 % LANES) != 0;
  localparam int STEP_BITS = SPLIT ? 0 : $clog2(LANES);
  localparam int UNIT_BITS = 7 - STEP_BITS;

  logic [UNIT_BITS-1:0] issue_units;
  logic [6:0]           position;
  logic [7:0]           reach;
  logic [7:0]           wrapped;
  logic                 window_last;
  logic                 spill;
  logic                 starts;

  assign position        = 7'(issue_units) << STEP_BITS;
  assign reach           = 8'(position) + 8'(LANES);
  assign wrapped         = reach - 8'd128;
  assign window_last     = vector_last[issue_buffer];
  assign subcarrier_done = reach >= 8'd128;
  assign spill           = reach > 8'd128 && !window_last;
  assign starts          = position == 7'd0 || spill;

  assign issue = vector_full[issue_buffer]
              && (!spill || vector_full[!issue_buffer])
              && weights_ready
              && (!starts || packet_space);

  assign packet_reserve = issue && starts;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_buffer <= 1'b0;
      issue_units  <= '0;
    end else if (issue) begin
      if (subcarrier_done) begin
        issue_buffer <= !issue_buffer;
        issue_units  <= window_last ? '0 : UNIT_BITS'(wrapped >> STEP_BITS);
      end else begin
        issue_units <= UNIT_BITS'(reach >> STEP_BITS);
      end
    end
  end

  // Lane operands
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [7:0]        index;
    logic [4:0]        in_layer;
    logic [15:0][23:0] ports;
    logic              next;
    logic              valid;
    logic              crossed;

    assign index    = 8'(position) + 8'(lane);
    assign in_layer = 5'(position[3:0]) + 5'(lane);
    assign next     = index[7];
    assign valid    = !next || !window_last;
    assign crossed  = SPLIT && in_layer[4];

    assign lane_valid[lane]  = valid;
    assign ports             = vector[issue_buffer ^ next];
    assign lane_sample[lane] = ports[index[3:0]];

    always_ff @(posedge clk) begin
      if (issue) begin
        tag_first[lane]  <= valid && !crossed;
        tag_second[lane] <= valid && crossed;
      end
    end
  end

  // Sum tag
  // Every shift of 27 or more turns a 27-bit sum into zero after rounding, so we clamp n
  // there and keep the shifter at five bits.
  logic [5:0] shift_sum;

  assign shift_sum = 6'(out_shift) + 6'(weights_exponent);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_valid <= 1'b0;
    end else begin
      tag_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      tag_end        <= 5'(position[3:0]) + 5'(LANES) >= 5'd16;
      tag_layer      <= position[6:4];
      tag_subcarrier <= vector_subcarrier[issue_buffer];
      tag_shift      <= shift_sum > 6'd27 ? 5'd27 : shift_sum[4:0];
    end
  end

  assign busy = fill_active || fill_reading || read_valid || data_valid || sample_valid
             || |vector_owned || tag_valid;

endmodule

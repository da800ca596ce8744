// Combiner partition.
// Link beats fill two ping-pong windows of 4 PRBs. A full window is combined one subcarrier
// at a time with its group's weights, LANES complex products a cycle, and every subcarrier
// leaves as one packet of 4 beats with the 8 layers rounded to 16-bit I/Q.
module bfc_part #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         lnk_valid,
  input  logic [47:0]  lnk_data,
  input  logic [19:0]  lnk_user,
  input  logic         lnk_mark,
  output logic         lnk_credit,

  input  logic         wgt_valid,
  input  logic [7:0]   wgt_addr,
  input  logic [127:0] wgt_data,

  output logic         bank_active,
  output logic         bank_valid,

  output logic         out_valid,
  output logic [63:0]  out_data,
  output logic [18:0]  out_user,
  output logic         out_last,
  input  logic         out_credit,

  output logic         busy,

  input  logic [3:0]   ctl_shift
);

  // Chains are stitched into the netlist by the flow
  assign scan_out = 4'b0000;

  logic       reset_n;
  logic [3:0] out_shift;
  logic       swap_request;
  logic       write_busy;
  logic       read_busy;
  logic       weight_busy;
  logic       sum_busy;
  logic       format_busy;
  logic       fifo_busy;

  part_ctl u_part_ctl (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset_n      (reset_n),
    .ctl_shift    (ctl_shift),
    .out_shift    (out_shift),
    .swap_request (swap_request),
    .bank_active  (bank_active),
    .bank_valid   (bank_valid),
    .unit_busy    ({write_busy, read_busy, weight_busy, sum_busy, format_busy, fifo_busy}),
    .busy         (busy)
  );

  // Windows
  logic [1:0]        write_enable;
  logic [7:0]        write_addr;
  logic [95:0]       write_row;
  logic [1:0]        window_full;
  logic [1:0]        window_release;
  logic [1:0][6:0]   window_prb;
  logic [1:0][3:0]   window_symbol;
  logic [1:0][1:0]   window_last_prb;
  logic [1:0]        window_mark;
  logic [1:0]        read_enable;
  logic [7:0]        read_addr;
  logic [1:0][127:0] window_data;

  win_wr u_win_wr (
    .clk             (clk),
    .reset_n         (reset_n),
    .lnk_valid       (lnk_valid),
    .lnk_data        (lnk_data),
    .lnk_user        (lnk_user),
    .lnk_mark        (lnk_mark),
    .write_enable    (write_enable),
    .write_addr      (write_addr),
    .write_row       (write_row),
    .window_full     (window_full),
    .window_release  (window_release),
    .window_prb      (window_prb),
    .window_symbol   (window_symbol),
    .window_last_prb (window_last_prb),
    .window_mark     (window_mark),
    .busy            (write_busy)
  );

  // A window is written only while the other one is read, so the two never meet on a macro.
  sram_256x128 u_window_a (
    .clk   (clk),
    .ce    (write_enable[0] || read_enable[0]),
    .we    (write_enable[0]),
    .addr  (write_enable[0] ? write_addr : read_addr),
    .wdata ({32'd0, write_row}),
    .rdata (window_data[0])
  );

  sram_256x128 u_window_b (
    .clk   (clk),
    .ce    (write_enable[1] || read_enable[1]),
    .we    (write_enable[1]),
    .addr  (write_enable[1] ? write_addr : read_addr),
    .wdata ({32'd0, write_row}),
    .rdata (window_data[1])
  );

  // Reads and issue
  logic                   open_valid;
  logic                   open_mark;
  logic [1:0]             open_last_prb;
  logic [3:0]             open_slot;
  logic                   weights_ready;
  logic [4:0]             weights_exponent;
  logic                   issue;
  logic                   packet_space;
  logic                   packet_reserve;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][23:0] lane_sample;
  logic [LANES-1:0][19:0] lane_weight;
  logic                   tag_valid;
  logic                   tag_end;
  logic [LANES-1:0]       tag_first;
  logic [LANES-1:0]       tag_second;
  logic [2:0]             tag_layer;
  logic [16:0]            tag_subcarrier;
  logic [4:0]             tag_shift;

  win_rd #(
    .LANES (LANES)
  ) u_win_rd (
    .clk              (clk),
    .reset_n          (reset_n),
    .out_shift        (out_shift),
    .window_full      (window_full),
    .window_prb       (window_prb),
    .window_symbol    (window_symbol),
    .window_last_prb  (window_last_prb),
    .window_mark      (window_mark),
    .window_release   (window_release),
    .lnk_credit       (lnk_credit),
    .read_enable      (read_enable),
    .read_addr        (read_addr),
    .read_data        (window_data),
    .open_valid       (open_valid),
    .open_mark        (open_mark),
    .open_last_prb    (open_last_prb),
    .open_slot        (open_slot),
    .weights_ready    (weights_ready),
    .weights_exponent (weights_exponent),
    .issue            (issue),
    .packet_space     (packet_space),
    .packet_reserve   (packet_reserve),
    .lane_valid       (lane_valid),
    .lane_sample      (lane_sample),
    .tag_valid        (tag_valid),
    .tag_end          (tag_end),
    .tag_first        (tag_first),
    .tag_second       (tag_second),
    .tag_layer        (tag_layer),
    .tag_subcarrier   (tag_subcarrier),
    .tag_shift        (tag_shift),
    .busy             (read_busy)
  );

  // Weight banks
  logic [1:0]        bank_enable;
  logic [1:0]        bank_write;
  logic [1:0][7:0]   bank_addr;
  logic [127:0]      bank_wdata;
  logic [1:0][127:0] bank_rdata;

  wgt_rd #(
    .LANES (LANES)
  ) u_wgt_rd (
    .clk              (clk),
    .reset_n          (reset_n),
    .wgt_valid        (wgt_valid),
    .wgt_addr         (wgt_addr),
    .wgt_data         (wgt_data),
    .open_valid       (open_valid),
    .open_mark        (open_mark),
    .open_last_prb    (open_last_prb),
    .open_slot        (open_slot),
    .swap_request     (swap_request),
    .bank_active      (bank_active),
    .bank_valid       (bank_valid),
    .bank_enable      (bank_enable),
    .bank_write       (bank_write),
    .bank_addr        (bank_addr),
    .bank_wdata       (bank_wdata),
    .bank_rdata       (bank_rdata),
    .weights_ready    (weights_ready),
    .weights_exponent (weights_exponent),
    .issue            (issue),
    .lane_weight      (lane_weight),
    .busy             (weight_busy)
  );

  sram_256x128 u_bank0 (
    .clk   (clk),
    .ce    (bank_enable[0]),
    .we    (bank_write[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[0])
  );

  sram_256x128 u_bank1 (
    .clk   (clk),
    .ce    (bank_enable[1]),
    .we    (bank_write[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[1])
  );

  // Lanes
  logic [LANES-1:0][22:0] product_i;
  logic [LANES-1:0][22:0] product_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mac_lane u_mac_lane (
      .clk           (clk),
      .reset_n       (reset_n),
      .issue         (issue),
      .valid         (lane_valid[lane]),
      .sample        (lane_sample[lane]),
      .weight        (lane_weight[lane]),
      .product_i     (product_i[lane]),
      .product_q     (product_q[lane])
    );
  end

  // Layer sums and egress
  logic               sum_valid;
  logic signed [26:0] sum_i;
  logic signed [26:0] sum_q;
  logic [2:0]         sum_layer;
  logic [16:0]        sum_subcarrier;
  logic [4:0]         sum_shift;
  logic               beat_valid;
  logic [63:0]        beat_data;
  logic [1:0]         beat_pair;
  logic [16:0]        beat_subcarrier;

  mac_sum #(
    .LANES (LANES)
  ) u_mac_sum (
    .clk            (clk),
    .reset_n        (reset_n),
    .tag_valid      (tag_valid),
    .tag_end        (tag_end),
    .tag_first      (tag_first),
    .tag_second     (tag_second),
    .tag_layer      (tag_layer),
    .tag_subcarrier (tag_subcarrier),
    .tag_shift      (tag_shift),
    .product_i      (product_i),
    .product_q      (product_q),
    .sum_valid      (sum_valid),
    .sum_i          (sum_i),
    .sum_q          (sum_q),
    .sum_layer      (sum_layer),
    .sum_subcarrier (sum_subcarrier),
    .sum_shift      (sum_shift),
    .busy           (sum_busy)
  );

  out_fmt u_out_fmt (
    .clk             (clk),
    .reset_n         (reset_n),
    .sum_valid       (sum_valid),
    .sum_i           (sum_i),
    .sum_q           (sum_q),
    .sum_layer       (sum_layer),
    .sum_subcarrier  (sum_subcarrier),
    .sum_shift       (sum_shift),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_pair       (beat_pair),
    .beat_subcarrier (beat_subcarrier),
    .busy            (format_busy)
  );

  out_fifo u_out_fifo (
    .clk             (clk),
    .reset_n         (reset_n),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_pair       (beat_pair),
    .beat_subcarrier (beat_subcarrier),
    .packet_reserve  (packet_reserve),
    .packet_space    (packet_space),
    .out_credit      (out_credit),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_user        (out_user),
    .out_last        (out_last),
    .busy            (fifo_busy)
  );

endmodule

// Top level of the beamspace combiner: top units, spine registers and the four partitions
module bfc_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] s_axis_ant_tdata,
  input  logic [23:0] s_axis_ant_tuser,
  input  logic        s_axis_ant_tvalid,
  input  logic        s_axis_ant_tlast,
  output logic        s_axis_ant_tready,
  input  logic [47:0] srs_data,
  input  logic        srs_valid,
  output logic        srs_ready,
  input  logic        slot_strobe,
  output logic [63:0] m_axis_lyr_tdata,
  output logic [23:0] m_axis_lyr_tuser,
  output logic        m_axis_lyr_tvalid,
  output logic        m_axis_lyr_tlast,
  input  logic        m_axis_lyr_tready,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [20:0] scan_in,
  output logic [20:0] scan_out
);

  // Clocks and reset
  logic       core_rst_n;
  logic       port_rst_n;
  logic [3:0] part_clk;
  logic [3:0] gate_ready;
  logic [3:0] busy_q;
  logic [3:0] steer_wake;
  logic [3:0] wgt_wake;
  logic [3:0] pop;
  logic       shift_changed;

  clk_ctrl u_clk_ctrl (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .core_rst_n (core_rst_n),
    .port_rst_n (port_rst_n),
    .busy       (busy_q),
    .steer_wake (steer_wake),
    .wgt_wake   (wgt_wake),
    .pop        (pop),
    .ctl_wake   (shift_changed),
    .part_clk   (part_clk),
    .gate_ready (gate_ready)
  );

  // Register port and slot timer
  logic [3:0]  out_shift;
  logic        srs_start;
  logic        srs_start_early;
  logic        refresh_clear;
  logic        refresh_clear_early;
  logic [11:0] srs_position;
  logic        srs_enabled;
  logic [5:0]  groups_done;
  logic        set_ready;
  logic        swap_armed;
  logic        weights_valid;
  logic [3:0]  bank_active_q;
  logic [3:0]  bank_valid_q;
  logic [11:0] refresh_last;
  logic [11:0] refresh_max;
  logic [19:0] slot_cycles;
  logic [15:0] swap_count;
  logic        slot_pulse;

  reg_if u_reg_if (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .cfg_clk             (cfg_clk),
    .cfg_rst_n           (cfg_rst_n),
    .reg_req             (reg_req),
    .reg_we              (reg_we),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .out_shift           (out_shift),
    .shift_changed       (shift_changed),
    .srs_start           (srs_start),
    .srs_start_early     (srs_start_early),
    .refresh_clear       (refresh_clear),
    .refresh_clear_early (refresh_clear_early),
    .srs_position        (srs_position),
    .srs_enabled         (srs_enabled),
    .groups_done         (groups_done),
    .set_ready           (set_ready),
    .swap_armed          (swap_armed),
    .weights_valid       (weights_valid),
    .bank_active         (bank_active_q),
    .refresh_last        (refresh_last),
    .refresh_max         (refresh_max),
    .slot_cycles         (slot_cycles),
    .swap_count          (swap_count)
  );

  slot_timer u_slot_timer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .slot_strobe (slot_strobe),
    .slot_pulse  (slot_pulse),
    .slot_cycles (slot_cycles)
  );

  // Ingress steering
  logic [3:0]  lnk_valid;
  logic [47:0] lnk_data;
  logic [19:0] lnk_user;
  logic        lnk_mark;
  logic [3:0]  lnk_credit_q;
  logic        swap_marked;

  ing_steer u_ing_steer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .port_rst_n        (port_rst_n),
    .s_axis_ant_tdata  (s_axis_ant_tdata),
    .s_axis_ant_tuser  (s_axis_ant_tuser),
    .s_axis_ant_tvalid (s_axis_ant_tvalid),
    .s_axis_ant_tlast  (s_axis_ant_tlast),
    .s_axis_ant_tready (s_axis_ant_tready),
    .lnk_valid         (lnk_valid),
    .lnk_data          (lnk_data),
    .lnk_user          (lnk_user),
    .lnk_mark          (lnk_mark),
    .lnk_credit        (lnk_credit_q),
    .steer_wake        (steer_wake),
    .gate_ready        (gate_ready),
    .pop               (pop),
    .swap_armed        (swap_armed),
    .swap_marked       (swap_marked)
  );

  // SRS store, Gram-Schmidt unit and weight writes
  logic [34:0]  group_full;
  logic         hrd_req;
  logic [5:0]   hrd_group;
  logic [4:0]   hrd_row;
  logic         hrd_valid;
  logic [119:0] hrd_data;
  logic         hload_done;
  logic         write_ok;
  logic         wrow_valid;
  logic         wrow_ready;
  logic [5:0]   wrow_group;
  logic [4:0]   wrow_index;
  logic [127:0] wrow_data;
  logic         set_done;
  logic [3:0]   wgt_valid;
  logic [7:0]   wgt_addr;
  logic [127:0] wgt_data;

  srs_store u_srs_store (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_rst_n   (port_rst_n),
    .scan_en      (scan_en),
    .srs_data     (srs_data),
    .srs_valid    (srs_valid),
    .srs_ready    (srs_ready),
    .srs_start    (srs_start),
    .srs_position (srs_position),
    .srs_enabled  (srs_enabled),
    .group_full   (group_full),
    .hrd_req      (hrd_req),
    .hrd_group    (hrd_group),
    .hrd_row      (hrd_row),
    .hrd_valid    (hrd_valid),
    .hrd_data     (hrd_data),
    .hload_done   (hload_done)
  );

  gs_unit u_gs_unit (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .srs_start           (srs_start),
    .srs_start_early     (srs_start_early),
    .group_full          (group_full),
    .hrd_req             (hrd_req),
    .hrd_group           (hrd_group),
    .hrd_row             (hrd_row),
    .hrd_valid           (hrd_valid),
    .hrd_data            (hrd_data),
    .hload_done          (hload_done),
    .write_ok            (write_ok),
    .wrow_valid          (wrow_valid),
    .wrow_ready          (wrow_ready),
    .wrow_group          (wrow_group),
    .wrow_index          (wrow_index),
    .wrow_data           (wrow_data),
    .set_done            (set_done),
    .groups_done         (groups_done),
    .refresh_last        (refresh_last),
    .refresh_max         (refresh_max),
    .refresh_clear       (refresh_clear),
    .refresh_clear_early (refresh_clear_early)
  );

  wgt_tx u_wgt_tx (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .wrow_valid (wrow_valid),
    .wrow_ready (wrow_ready),
    .wrow_group (wrow_group),
    .wrow_index (wrow_index),
    .wrow_data  (wrow_data),
    .wgt_wake   (wgt_wake),
    .gate_ready (gate_ready),
    .wgt_valid  (wgt_valid),
    .wgt_addr   (wgt_addr),
    .wgt_data   (wgt_data)
  );

  swap_ctrl u_swap_ctrl (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .set_done      (set_done),
    .slot_pulse    (slot_pulse),
    .swap_marked   (swap_marked),
    .bank_active   (bank_active_q),
    .bank_valid    (bank_valid_q),
    .swap_armed    (swap_armed),
    .write_ok      (write_ok),
    .set_ready     (set_ready),
    .weights_valid (weights_valid),
    .swap_count    (swap_count)
  );

  // Layer merge
  logic [3:0]       out_valid;
  logic [3:0][63:0] out_data;
  logic [3:0][18:0] out_user;
  logic [3:0]       out_last;
  logic [3:0]       out_credit;

  egr_merge u_egr_merge (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .port_rst_n        (port_rst_n),
    .scan_en           (scan_en),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_user          (out_user),
    .out_last          (out_last),
    .out_credit        (out_credit),
    .m_axis_lyr_tdata  (m_axis_lyr_tdata),
    .m_axis_lyr_tuser  (m_axis_lyr_tuser),
    .m_axis_lyr_tvalid (m_axis_lyr_tvalid),
    .m_axis_lyr_tlast  (m_axis_lyr_tlast),
    .m_axis_lyr_tready (m_axis_lyr_tready)
  );

  // Spine registers
  // Every partition gets its own copy of the reset. Status and credits from the
  // partitions are registered on the free clock before any top unit uses them.
  logic [3:0] part_rst_q;
  logic [3:0] part_lnk_credit;
  logic [3:0] part_busy;
  logic [3:0] part_bank_active;
  logic [3:0] part_bank_valid;
  logic [3:0] ctl_shift_q;

  always_ff @(posedge clk) begin
    part_rst_q  <= {4{core_rst_n}};
    ctl_shift_q <= out_shift;
    if (!core_rst_n) begin
      lnk_credit_q  <= 4'd0;
      busy_q        <= 4'd0;
      bank_active_q <= 4'd0;
      bank_valid_q  <= 4'd0;
    end else begin
      lnk_credit_q  <= part_lnk_credit;
      busy_q        <= part_busy;
      bank_active_q <= part_bank_active;
      bank_valid_q  <= part_bank_valid;
    end
  end

  // Combiner partitions
  bfc_part u_part0 (
    .clk         (part_clk[0]),
    .rst_n       (part_rst_q[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0]),
    .lnk_valid   (lnk_valid[0]),
    .lnk_data    (lnk_data),
    .lnk_user    (lnk_user),
    .lnk_mark    (lnk_mark),
    .lnk_credit  (part_lnk_credit[0]),
    .wgt_valid   (wgt_valid[0]),
    .wgt_addr    (wgt_addr),
    .wgt_data    (wgt_data),
    .bank_active (part_bank_active[0]),
    .bank_valid  (part_bank_valid[0]),
    .out_valid   (out_valid[0]),
    .out_data    (out_data[0]),
    .out_user    (out_user[0]),
    .out_last    (out_last[0]),
    .out_credit  (out_credit[0]),
    .busy        (part_busy[0]),
    .ctl_shift   (ctl_shift_q)
  );

  bfc_part u_part1 (
    .clk         (part_clk[1]),
    .rst_n       (part_rst_q[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4]),
    .lnk_valid   (lnk_valid[1]),
    .lnk_data    (lnk_data),
    .lnk_user    (lnk_user),
    .lnk_mark    (lnk_mark),
    .lnk_credit  (part_lnk_credit[1]),
    .wgt_valid   (wgt_valid[1]),
    .wgt_addr    (wgt_addr),
    .wgt_data    (wgt_data),
    .bank_active (part_bank_active[1]),
    .bank_valid  (part_bank_valid[1]),
    .out_valid   (out_valid[1]),
    .out_data    (out_data[1]),
    .out_user    (out_user[1]),
    .out_last    (out_last[1]),
    .out_credit  (out_credit[1]),
    .busy        (part_busy[1]),
    .ctl_shift   (ctl_shift_q)
  );

  bfc_part u_part2 (
    .clk         (part_clk[2]),
    .rst_n       (part_rst_q[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8]),
    .lnk_valid   (lnk_valid[2]),
    .lnk_data    (lnk_data),
    .lnk_user    (lnk_user),
    .lnk_mark    (lnk_mark),
    .lnk_credit  (part_lnk_credit[2]),
    .wgt_valid   (wgt_valid[2]),
    .wgt_addr    (wgt_addr),
    .wgt_data    (wgt_data),
    .bank_active (part_bank_active[2]),
    .bank_valid  (part_bank_valid[2]),
    .out_valid   (out_valid[2]),
    .out_data    (out_data[2]),
    .out_user    (out_user[2]),
    .out_last    (out_last[2]),
    .out_credit  (out_credit[2]),
    .busy        (part_busy[2]),
    .ctl_shift   (ctl_shift_q)
  );

  bfc_part u_part3 (
    .clk         (part_clk[3]),
    .rst_n       (part_rst_q[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12]),
    .lnk_valid   (lnk_valid[3]),
    .lnk_data    (lnk_data),
    .lnk_user    (lnk_user),
    .lnk_mark    (lnk_mark),
    .lnk_credit  (part_lnk_credit[3]),
    .wgt_valid   (wgt_valid[3]),
    .wgt_addr    (wgt_addr),
    .wgt_data    (wgt_data),
    .bank_active (part_bank_active[3]),
    .bank_valid  (part_bank_valid[3]),
    .out_valid   (out_valid[3]),
    .out_data    (out_data[3]),
    .out_user    (out_user[3]),
    .out_last    (out_last[3]),
    .out_credit  (out_credit[3]),
    .busy        (part_busy[3]),
    .ctl_shift   (ctl_shift_q)
  );

  // Top scan chains
  // Chains 16 to 20 are stitched through the top's own flops by the flow.
  assign scan_out[20:16] = 5'd0;

endmodule

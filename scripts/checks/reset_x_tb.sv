// Four-state check that no control output of bfc_top is unknown after reset
`timescale 1ns/1ps

module reset_x_tb;

  localparam int SETTLE_CYCLES = 64;
  localparam int CHECK_CYCLES = 400;

  // Clocks
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #0.4545 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 cfg_clk = ~cfg_clk;
  end

  // Quiet inputs
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [20:0] scan_out;
  logic [63:0] m_axis_lyr_tdata;
  logic [23:0] m_axis_lyr_tuser;
  logic [31:0] reg_rdata;
  logic        s_axis_ant_tready;
  logic        srs_ready;
  logic        m_axis_lyr_tvalid;
  logic        m_axis_lyr_tlast;
  logic        reg_ack;

  bfc_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .s_axis_ant_tdata  (48'h0),
    .s_axis_ant_tuser  (24'h0),
    .s_axis_ant_tvalid (1'b0),
    .s_axis_ant_tlast  (1'b0),
    .s_axis_ant_tready (s_axis_ant_tready),
    .srs_data          (48'h0),
    .srs_valid         (1'b0),
    .srs_ready         (srs_ready),
    .slot_strobe       (1'b0),
    .m_axis_lyr_tdata  (m_axis_lyr_tdata),
    .m_axis_lyr_tuser  (m_axis_lyr_tuser),
    .m_axis_lyr_tvalid (m_axis_lyr_tvalid),
    .m_axis_lyr_tlast  (m_axis_lyr_tlast),
    .m_axis_lyr_tready (1'b1),
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_rst_n),
    .reg_req           (1'b0),
    .reg_we            (1'b0),
    .reg_addr          (16'h0),
    .reg_wdata         (32'h0),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (21'h0),
    .scan_out          (scan_out)
  );

  // Control outputs, partition busy included
  wire [8:0] control = {dut.u_part3.busy, dut.u_part2.busy, dut.u_part1.busy, dut.u_part0.busy,
                        reg_ack, srs_ready, m_axis_lyr_tlast, m_axis_lyr_tvalid, s_axis_ant_tready};
  string names [9] = '{"s_axis_ant_tready", "m_axis_lyr_tvalid", "m_axis_lyr_tlast", "srs_ready", "reg_ack",
                       "u_part0.busy", "u_part1.busy", "u_part2.busy", "u_part3.busy"};

  int unknown = 0;
  int checked = 0;
  int unknown_by_output [9];

  // Both resets together, then released and left to settle
  initial begin
    repeat (4) @(negedge cfg_clk);
    repeat (16) @(negedge clk);
    cfg_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);

    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      for (int bit_index = 0; bit_index < 9; bit_index++) begin
        if ($isunknown(control[bit_index])) begin
          if (unknown_by_output[bit_index] == 0) begin
            $display("FAIL reset_x: %s is %b at %0.3f ns", names[bit_index], control[bit_index], $realtime);
          end
          unknown_by_output[bit_index]++;
          unknown++;
        end
        checked++;
      end
    end

    if (unknown == 0) begin
      $display("reset_x: PASS, %0d samples of 9 control outputs known over %0d cycles after reset", checked, CHECK_CYCLES);
    end else begin
      $display("reset_x: FAIL, %0d of %0d samples unknown", unknown, checked);
    end
    $finish;
  end

endmodule

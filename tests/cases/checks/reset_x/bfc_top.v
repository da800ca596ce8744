// bfc_top with its ports only, whose s_axis_ant_tready comes from a flop that no reset reaches
module bfc_top (
  input         clk,
  input         rst_n,
  input  [47:0] s_axis_ant_tdata,
  input  [23:0] s_axis_ant_tuser,
  input         s_axis_ant_tvalid,
  input         s_axis_ant_tlast,
  output        s_axis_ant_tready,
  input  [47:0] srs_data,
  input         srs_valid,
  output        srs_ready,
  input         slot_strobe,
  output [63:0] m_axis_lyr_tdata,
  output [23:0] m_axis_lyr_tuser,
  output        m_axis_lyr_tvalid,
  output        m_axis_lyr_tlast,
  input         m_axis_lyr_tready,
  input         cfg_clk,
  input         cfg_rst_n,
  input         reg_req,
  input         reg_we,
  input  [15:0] reg_addr,
  input  [31:0] reg_wdata,
  output        reg_ack,
  output [31:0] reg_rdata,
  input         scan_en,
  input         test_mode,
  input  [20:0] scan_in,
  output [20:0] scan_out
);

  reg ready_q;

  always @(posedge clk)
    ready_q <= ready_q;

  assign s_axis_ant_tready = ready_q;
  assign srs_ready = 1'b0;
  assign m_axis_lyr_tdata = 64'h0;
  assign m_axis_lyr_tuser = 24'h0;
  assign m_axis_lyr_tvalid = 1'b0;
  assign m_axis_lyr_tlast = 1'b0;
  assign reg_ack = 1'b0;
  assign reg_rdata = 32'h0;
  assign scan_out = 21'h0;

  bfc_part u_part0 (.clk(clk));
  bfc_part u_part1 (.clk(clk));
  bfc_part u_part2 (.clk(clk));
  bfc_part u_part3 (.clk(clk));

endmodule

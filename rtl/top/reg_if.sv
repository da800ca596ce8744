// Register port: four-phase handshake on cfg_clk and the register file on clk.
//
// The cfg_clk side captures the access and raises a request level towards clk. The clk
// side serves it once and raises its acknowledge level, which the cfg_clk side turns into
// reg_ack, withdrawing the request at the same edge and holding reg_ack until reg_req
// falls. A completed access thus leaves no request behind for a clk reset to replay.
module reg_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic [3:0]  out_shift,
  output logic        shift_changed,
  output logic        srs_start,
  output logic        srs_start_early,
  output logic        refresh_clear,
  output logic        refresh_clear_early,
  input  logic [11:0] srs_position,
  input  logic        srs_enabled,
  input  logic [5:0]  groups_done,
  input  logic        set_ready,
  input  logic        swap_armed,
  input  logic        weights_valid,
  input  logic [3:0]  bank_active,
  input  logic [11:0] refresh_last,
  input  logic [11:0] refresh_max,
  input  logic [19:0] slot_cycles,
  input  logic [15:0] swap_count
);

  localparam logic [31:0] CHIP_ID = 32'h4246_4301;

  // cfg_clk reset
  logic cfg_rst_sync;
  logic cfg_reset_n;

  sync_2ff #(
    .WIDTH (1)
  ) u_cfg_rst_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_rst_sync)
  );

  assign cfg_reset_n = test_mode ? cfg_rst_n : cfg_rst_sync;

  // cfg_clk handshake
  // A new request waits until the clk side's acknowledge of the previous one has
  // fallen, so an access dropped by cfg_rst_n finishes on the clk side first.
  // No register takes write data above bit 3, so only those bits are captured.
  // reg_ack closes on the synchronized reset itself, in the edge at which the
  // handshake's flops see it: an acknowledge that meets the reset's first edge
  // is set there and cleared only at the next, and must not reach the port.
  // The AND takes the synchronizer without the test bypass, so cfg_rst_n does
  // not reach the port through the reset tree.
  logic        ack_q;
  logic        ack_level_q;
  logic        ack_sync;
  logic        req_level_q;
  logic        access_we_q;
  logic [13:0] access_word_q;
  logic [3:0]  access_data_q;
  logic [31:0] read_data_q;
  logic        start;

  sync_2ff #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (cfg_clk),
    .d   (ack_level_q),
    .q   (ack_sync)
  );

  assign start   = ~req_level_q & ~ack_q & reg_req & ~ack_sync;
  assign reg_ack = ack_q & cfg_rst_sync;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      req_level_q <= 1'b0;
      ack_q       <= 1'b0;
      reg_rdata   <= 32'd0;
    end else begin
      if (start) begin
        req_level_q <= 1'b1;
      end else if (ack_sync) begin
        req_level_q <= 1'b0;
      end
      if (req_level_q & ack_sync) begin
        ack_q     <= 1'b1;
        reg_rdata <= read_data_q;
      end else if (!reg_req) begin
        ack_q <= 1'b0;
      end
    end
    if (start) begin
      access_we_q   <= reg_we;
      access_word_q <= reg_addr[15:2];
      access_data_q <= reg_wdata[3:0];
    end
  end

  // clk side of the handshake
  // ack_level_q has no reset on purpose. It rises only outside rst_n and falls only
  // with the request, so rst_n can neither serve an access twice nor change
  // read_data_q while the cfg_clk side may be sampling it. The price is that an access
  // served just before rst_n completes with the result from before the reset.
  logic req_sync;
  logic serve;

  sync_2ff #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .d   (req_level_q),
    .q   (req_sync)
  );

  assign serve = req_sync & ~ack_level_q & rst_n;

  always_ff @(posedge clk) begin
    ack_level_q <= req_sync & (ack_level_q | rst_n);
  end

  // Register decode
  logic write_ctrl;
  logic write_srs_ctrl;
  logic write_refresh_max;

  assign write_ctrl        = serve & access_we_q & (access_word_q == 14'h1);
  assign write_srs_ctrl    = serve & access_we_q & (access_word_q == 14'h2);
  assign write_refresh_max = serve & access_we_q & (access_word_q == 14'h6);

  // The Gram-Schmidt unit's gate decides a cycle ahead, so it also takes both
  // pulses a cycle before they are registered here.
  assign srs_start_early     = write_srs_ctrl & access_data_q[0];
  assign refresh_clear_early = write_refresh_max;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_shift     <= 4'd0;
      shift_changed <= 1'b0;
      srs_start     <= 1'b0;
      refresh_clear <= 1'b0;
    end else begin
      if (write_ctrl) begin
        out_shift <= access_data_q[3:0];
      end
      shift_changed <= write_ctrl;
      srs_start     <= srs_start_early;
      refresh_clear <= refresh_clear_early;
    end
  end

  // Read multiplexer
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (access_word_q)
      14'h0: read_value = CHIP_ID;
      14'h1: read_value[3:0] = out_shift;
      14'h3: begin
        read_value[11:0] = srs_position;
        read_value[16]   = srs_enabled;
      end
      14'h4: begin
        read_value[5:0]   = groups_done;
        read_value[8]     = set_ready;
        read_value[9]     = swap_armed;
        read_value[12]    = weights_valid;
        read_value[19:16] = bank_active;
      end
      14'h5: read_value[11:0] = refresh_last;
      14'h6: read_value[11:0] = refresh_max;
      14'h7: read_value[19:0] = slot_cycles;
      14'h8: read_value[15:0] = swap_count;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (serve & ~access_we_q) begin
      read_data_q <= read_value;
    end
  end

endmodule

// Layer egress: four link receivers, round-robin packet merge and the output slice.
//
// Each receiver registers its partition's egress link and keeps two 4-beat packets,
// counting the complete ones. The merge core picks the next partition with a complete
// packet after the one it served last and streams that packet without gaps, returning
// the partition's credit with the last beat. Receivers and the output slice run on the
// free clock. The core runs on a unit gate that is open while a packet waits or is being
// sent, and during reset.
module egr_merge (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            port_rst_n,
  input  logic            scan_en,
  input  logic [3:0]      out_valid,
  input  logic [3:0][63:0] out_data,
  input  logic [3:0][18:0] out_user,
  input  logic [3:0]      out_last,
  output logic [3:0]      out_credit,
  output logic [63:0]     m_axis_lyr_tdata,
  output logic [23:0]     m_axis_lyr_tuser,
  output logic            m_axis_lyr_tvalid,
  output logic            m_axis_lyr_tlast,
  input  logic            m_axis_lyr_tready
);

  localparam int WORD_BITS = 83;

  // Link receivers and packet buffers
  // Each partition's buffer holds two packets of four beats, entry 4 x slot + beat.
  // We split the read mux per partition so that every array index is a constant,
  // which the four-state simulation (Icarus) needs. The buffer is a packed array
  // because synthesis regrouped an unpacked one as a memory of two wide words,
  // and its flops then no longer carried the RTL's register names.
  logic [3:0]                 request;
  logic [3:0]                 claim;
  logic [31:0]                read_select_q;
  logic [WORD_BITS-1:0]       partition_word [4];

  for (genvar p = 0; p < 4; p++) begin : g_receiver
    logic                 rx_valid_q;
    logic                 rx_last_q;
    logic [WORD_BITS-1:0] rx_word_q;
    logic [7:0][WORD_BITS-1:0] packet_q;
    logic                 write_slot_q;
    logic [1:0]           write_beat_q;
    logic [1:0]           packets_q;
    logic                 packet_in;

    assign packet_in = rx_valid_q & rx_last_q;

    always_ff @(posedge clk) begin
      rx_word_q <= {out_user[p], out_data[p]};
      rx_last_q <= out_last[p];
      if (!rst_n) begin
        rx_valid_q <= 1'b0;
      end else begin
        rx_valid_q <= out_valid[p];
      end
    end

    always_ff @(posedge clk) begin
      for (int entry = 0; entry < 8; entry++) begin
        if (rx_valid_q & ({write_slot_q, write_beat_q} == 3'(entry))) begin
          packet_q[entry] <= rx_word_q;
        end
      end
      if (!rst_n) begin
        write_slot_q <= 1'b0;
        write_beat_q <= 2'd0;
        packets_q    <= 2'd0;
      end else begin
        if (packet_in) begin
          write_slot_q <= ~write_slot_q;
          write_beat_q <= 2'd0;
        end else if (rx_valid_q) begin
          write_beat_q <= write_beat_q + 2'd1;
        end
        packets_q <= packets_q + {1'b0, packet_in} - {1'b0, claim[p]};
      end
    end

    assign request[p] = packets_q != 2'd0;

    always_comb begin
      partition_word[p] = '0;
      for (int entry = 0; entry < 8; entry++) begin
        partition_word[p] = partition_word[p] | (packet_q[entry] & {WORD_BITS{read_select_q[8 * p + entry]}});
      end
    end
  end

  // Merge core clock
  logic       core_clk;
  logic       core_enable;
  logic       active_q;

  assign core_enable = ~rst_n | active_q | |request;

  clock_gate u_core_gate (
    .clk     (clk),
    .en      (core_enable),
    .test_en (scan_en),
    .gclk    (core_clk)
  );

  // Round-robin choice after the last partition served
  logic [1:0] owner_q;
  logic [1:0] pick;
  logic       slice_free;
  logic       push;
  logic       finish;
  logic       idle;
  logic [1:0] beat_q;

  always_comb begin
    pick = owner_q;
    for (int step = 4; step >= 1; step--) begin
      if (request[owner_q + 2'(step)]) begin
        pick = owner_q + 2'(step);
      end
    end
  end

  assign push   = active_q & slice_free;
  assign finish = push & (beat_q == 2'd3);
  assign idle   = ~active_q | finish;
  assign claim  = (idle & |request) ? (4'b0001 << pick) : 4'd0;

  // Merge core
  // The read select is the one-hot of partition, slot and beat for the next cycle,
  // worked out from the core's next state, so the wide read mux starts at a flop.
  logic [3:0]  read_slot_q;
  logic        active_next;
  logic [1:0]  owner_next;
  logic [1:0]  beat_next;
  logic [3:0]  read_slot_next;
  logic [31:0] read_select_next;

  assign active_next    = idle ? |request : active_q;
  assign owner_next     = (idle & |request) ? pick : owner_q;
  assign beat_next      = push ? beat_q + 2'd1 : beat_q;
  assign read_slot_next = finish ? (read_slot_q ^ (4'b0001 << owner_q)) : read_slot_q;

  always_comb begin
    read_select_next = '0;
    for (int p = 0; p < 4; p++) begin
      for (int entry = 0; entry < 8; entry++) begin
        read_select_next[8 * p + entry] = active_next & (owner_next == 2'(p))
                                        & ({read_slot_next[p], beat_next} == 3'(entry));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      active_q      <= 1'b0;
      owner_q       <= 2'd3;
      beat_q        <= 2'd0;
      read_slot_q   <= 4'd0;
      read_select_q <= '0;
    end else begin
      active_q      <= active_next;
      owner_q       <= owner_next;
      beat_q        <= beat_next;
      read_slot_q   <= read_slot_next;
      read_select_q <= read_select_next;
    end
  end

  // Credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_credit <= 4'd0;
    end else begin
      out_credit <= finish ? (4'b0001 << owner_q) : 4'd0;
    end
  end

  // Output register slice
  // The skid register loads on every push and only counts when skid_valid_q is set,
  // which keeps m_axis_lyr_tready on the main register's load select alone.
  logic [WORD_BITS-1:0] send_word;
  logic                 send_last;
  logic                 main_valid_q;
  logic                 main_last_q;
  logic [WORD_BITS-1:0] main_q;
  logic                 skid_valid_q;
  logic [WORD_BITS:0]   skid_q;
  logic                 main_load;

  assign send_word = partition_word[0] | partition_word[1] | partition_word[2] | partition_word[3];

  assign send_last  = beat_q == 2'd3;
  assign slice_free = ~skid_valid_q;
  assign main_load  = ~main_valid_q | m_axis_lyr_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
      main_last_q  <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (main_load) begin
        main_valid_q <= skid_valid_q | push;
        main_last_q  <= skid_valid_q ? skid_q[WORD_BITS] : send_last;
      end
      skid_valid_q <= skid_valid_q ? ~main_load : (push & ~main_load);
    end
    if (main_load) begin
      main_q <= skid_valid_q ? skid_q[WORD_BITS-1:0] : send_word;
    end
    if (push) begin
      skid_q <= {send_last, send_word};
    end
  end

  // Closed by the internal reset itself, as the ingress port is
  assign m_axis_lyr_tvalid = main_valid_q & port_rst_n;
  assign m_axis_lyr_tlast  = main_last_q;
  assign m_axis_lyr_tuser  = {5'd0, main_q[82:64]};
  assign m_axis_lyr_tdata  = main_q[63:0];

endmodule

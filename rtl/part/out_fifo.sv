// Egress packet buffer and credits.
// Two packet slots take the beats from out_fmt. A full packet leaves only with an egress
// credit, as four beats on consecutive cycles. The issue reserves a slot when it starts a
// subcarrier, so the pipeline never produces a beat that has nowhere to go.
module out_fifo (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic [1:0]  beat_pair,
  input  logic [16:0] beat_subcarrier,

  input  logic        packet_reserve,
  output logic        packet_space,

  input  logic        out_credit,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [18:0] out_user,
  output logic        out_last,

  output logic        busy
);

  logic [1:0][3:0][63:0] slot_data;
  logic [1:0][16:0]      slot_subcarrier;
  logic [1:0]            slot_ready;
  logic                  write_slot;
  logic                  read_slot;

  logic                  credit_return;
  logic [1:0]            credits;
  logic [1:0]            reserved;
  logic                  sending;
  logic [1:0]            send_beat;
  logic                  start;
  logic                  load;
  logic                  finish;
  logic [1:0]            beat;

  // Beat write
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
      always_ff @(posedge clk) begin
        if (beat_valid && write_slot == slot && beat_pair == pair) begin
          slot_data[slot][pair] <= beat_data;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (beat_valid && write_slot == slot && beat_pair == 2'd0) begin
        slot_subcarrier[slot] <= beat_subcarrier;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        slot_ready[slot] <= 1'b0;
      end else if (beat_valid && write_slot == slot && beat_pair == 2'd3) begin
        slot_ready[slot] <= 1'b1;
      end else if (finish && read_slot == slot) begin
        slot_ready[slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_slot <= 1'b0;
    end else if (beat_valid && beat_pair == 2'd3) begin
      write_slot <= !write_slot;
    end
  end

  // Packet send
  assign start  = !sending && slot_ready[read_slot] && credits != 2'd0;
  assign load   = start || sending;
  assign finish = sending && send_beat == 2'd3;
  assign beat   = start ? 2'd0 : send_beat;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sending   <= 1'b0;
      send_beat <= 2'd0;
      read_slot <= 1'b0;
    end else if (start) begin
      sending   <= 1'b1;
      send_beat <= 2'd1;
    end else if (sending) begin
      send_beat <= send_beat + 2'd1;
      if (finish) begin
        sending   <= 1'b0;
        read_slot <= !read_slot;
      end
    end
  end

  // Egress output register
  logic [3:0][63:0] beats;
  logic [16:0]      subcarrier;

  assign beats      = slot_data[read_slot];
  assign subcarrier = slot_subcarrier[read_slot];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
      out_data  <= '0;
      out_user  <= '0;
    end else begin
      out_valid <= load;
      out_last  <= load && beat == 2'd3;
      if (load) begin
        out_data <= beats[beat];
        out_user <= {subcarrier[16:13], beat, subcarrier[12:0]};
      end
    end
  end

  // Credits and slot reservations
  // Like the link valid, the credit input flop has no reset.
  always_ff @(posedge clk) begin
    credit_return <= out_credit;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits  <= 2'd2;
      reserved <= 2'd0;
    end else begin
      credits  <= credits - 2'(start) + 2'(credit_return);
      reserved <= reserved + 2'(packet_reserve) - 2'(finish);
    end
  end

  assign packet_space = reserved != 2'd2;

  assign busy = credit_return || reserved != 2'd0 || |slot_ready || sending || out_valid
             || credits != 2'd2;

endmodule

// Ingress steering: input slice, 8-entry FIFO and the one-cycle dispatch to the partitions.
//
// Accepted beats pass an input slice into a FIFO whose oldest entry sits in a prefetched
// head register, with its partition (PRB[4:3], one-hot) and window flags decoded on the
// way in. The head leaves when its partition's gate is ready and, if the beat opens a
// window, the partition holds a window credit. We keep a credit-available flag per
// partition in a flop, so the dispatch decision is only a few gates deep. The popped beat
// goes straight into the link stage beside the steering, together with its swap mark.
// The first beat of a symbol that starts a slot is flagged at the input slice and the
// flag travels through the FIFO, so the dispatch never compares symbol numbers.
module ing_steer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic [47:0] s_axis_ant_tdata,
  input  logic [23:0] s_axis_ant_tuser,
  input  logic        s_axis_ant_tvalid,
  input  logic        s_axis_ant_tlast,
  output logic        s_axis_ant_tready,
  output logic [3:0]  lnk_valid,
  output logic [47:0] lnk_data,
  output logic [19:0] lnk_user,
  output logic        lnk_mark,
  input  logic [3:0]  lnk_credit,
  output logic [3:0]  steer_wake,
  input  logic [3:0]  gate_ready,
  output logic [3:0]  pop,
  input  logic        swap_armed,
  output logic        swap_marked
);

  localparam int STORE_DEPTH = 7;
  localparam int BEAT_BITS   = 69;

  // Input slice
  // tuser[20] (next symbol muted) is read only by the ECO revision, and tuser[23:21] and
  // tlast are not needed because the beat's position comes from tuser[19:0].
  logic        in_valid_q;
  logic [67:0] in_beat_q;
  logic        ready_q;

  always_ff @(posedge clk) begin
    in_beat_q <= {s_axis_ant_tuser[19:0], s_axis_ant_tdata};
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= s_axis_ant_tvalid & ready_q;
    end
  end

  // Slot start flag
  // A symbol starts a slot when its number is not above that of the beat received
  // before it, or when it is the first since reset. The flag is bit 68 of the entry.
  logic                 in_first_beat;
  logic                 in_slot_start;
  logic [BEAT_BITS-1:0] in_entry;
  logic [3:0]           last_symbol_q;
  logic                 symbol_seen_q;

  assign in_first_beat = in_beat_q[63:48] == 16'd0;
  assign in_slot_start = in_first_beat & (~symbol_seen_q | (in_beat_q[67:64] <= last_symbol_q));
  assign in_entry      = {in_slot_start, in_beat_q};

  always_ff @(posedge clk) begin
    if (in_valid_q) begin
      last_symbol_q <= in_beat_q[67:64];
    end
    if (!rst_n) begin
      symbol_seen_q <= 1'b0;
    end else if (in_valid_q) begin
      symbol_seen_q <= 1'b1;
    end
  end

  // FIFO fill and tready
  // Ready counts itself as a beat on its way in, so it never depends on this cycle's pop.
  logic [3:0] fill_q;
  logic       go;
  logic [4:0] fill_committed;

  assign fill_committed = {1'b0, fill_q} + {4'd0, in_valid_q} + {4'd0, ready_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q  <= 4'd0;
      ready_q <= 1'b0;
    end else begin
      fill_q  <= fill_q + {3'd0, in_valid_q} - {3'd0, go};
      ready_q <= fill_committed <= 5'd7;
    end
  end

  // The internal reset closes the port in the cycle that the logic behind it
  // is reset, one edge before ready_q can follow.
  assign s_axis_ant_tready = ready_q & port_rst_n;

  // Storage behind the head
  logic [STORE_DEPTH-1:0]                store_valid_q;
  logic [STORE_DEPTH-1:0]                store_read_q;
  logic [STORE_DEPTH-1:0]                store_write_q;
  logic [BEAT_BITS-1:0]                  store_q [STORE_DEPTH];
  logic                                  store_empty;
  logic [BEAT_BITS-1:0]                  store_head;

  assign store_empty = ~|store_valid_q;

  always_comb begin
    store_head = '0;
    for (int i = 0; i < STORE_DEPTH; i++) begin
      store_head = store_head | (store_q[i] & {BEAT_BITS{store_read_q[i]}});
    end
  end

  // Next head and its flags
  logic [BEAT_BITS-1:0] next_beat;
  logic                 next_valid;
  logic [3:0]           next_part;
  logic                 next_opens;

  assign next_beat  = store_empty ? in_entry : store_head;
  assign next_valid = store_empty ? in_valid_q : 1'b1;
  assign next_part  = 4'b0001 << next_beat[52:51];
  assign next_opens = (next_beat[63:57] == 7'd0) & (next_beat[49:48] == 2'd0);

  // Head register
  logic                 head_valid_q;
  logic [BEAT_BITS-1:0] head_beat_q;
  logic [3:0]           head_part_q;
  logic                 head_opens_q;
  logic                 head_slot_start;
  logic                 head_load;

  assign head_load       = go | ~head_valid_q;
  assign head_slot_start = head_beat_q[68];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else if (head_load) begin
      head_valid_q <= next_valid;
    end
    if (head_load) begin
      head_beat_q  <= next_beat;
      head_part_q  <= next_part;
      head_opens_q <= next_opens;
    end
  end

  // Dispatch
  logic [3:0]      credit_ok_q;
  logic [3:0]      part_ok;

  assign part_ok = gate_ready & (credit_ok_q | {4{~head_opens_q}});
  assign go      = head_valid_q & |(head_part_q & part_ok);

  // Storage write and read
  // The slice beat is written into the free slot every cycle it is valid, and it only
  // counts as stored when it did not go straight to the head. This keeps the pop
  // decision off the enables of the storage flops.
  logic to_store;
  logic from_store;

  assign to_store   = in_valid_q & ~(store_empty & head_load);
  assign from_store = go & ~store_empty;

  always_ff @(posedge clk) begin
    for (int i = 0; i < STORE_DEPTH; i++) begin
      if (in_valid_q & store_write_q[i]) begin
        store_q[i] <= in_entry;
      end
    end
    if (!rst_n) begin
      store_valid_q <= '0;
      store_read_q  <= 7'b0000001;
      store_write_q <= 7'b0000001;
    end else begin
      store_valid_q <= (store_valid_q & ~({STORE_DEPTH{from_store}} & store_read_q))
                     | ({STORE_DEPTH{to_store}} & store_write_q);
      if (from_store) begin
        store_read_q <= {store_read_q[STORE_DEPTH-2:0], store_read_q[STORE_DEPTH-1]};
      end
      if (to_store) begin
        store_write_q <= {store_write_q[STORE_DEPTH-2:0], store_write_q[STORE_DEPTH-1]};
      end
    end
  end

  // Window credits
  // Each partition starts with two. credit_ok_q flags a nonzero count and is worked out
  // for both outcomes of this cycle's take.
  logic [3:0][1:0] credit_q;
  logic [3:0]      take;

  assign take = {4{go & head_opens_q}} & head_part_q;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        credit_q[p]    <= 2'd2;
        credit_ok_q[p] <= 1'b1;
      end else begin
        credit_q[p]    <= credit_q[p] + {1'b0, lnk_credit[p]} - {1'b0, take[p]};
        credit_ok_q[p] <= take[p] ? ((credit_q[p] == 2'd2) | ((credit_q[p] == 2'd1) & lnk_credit[p]))
                                  : ((credit_q[p] != 2'd0) | lnk_credit[p]);
      end
    end
  end

  // Swap marks
  logic [3:0] mark_pending_q;
  logic       mark_now;
  logic       mark_start;
  logic       mark_last;

  assign mark_start = swap_armed & head_slot_start;
  assign mark_now   = mark_start | |(mark_pending_q & head_part_q);
  assign mark_last  = |(mark_pending_q & head_part_q) & ~|(mark_pending_q & ~head_part_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_pending_q <= 4'd0;
      swap_marked    <= 1'b0;
    end else begin
      if (go & mark_start) begin
        mark_pending_q <= 4'b1110;
      end else if (go) begin
        mark_pending_q <= mark_pending_q & ~head_part_q;
      end
      swap_marked <= go & ~mark_start & mark_last;
    end
  end

  // Link stage
  logic [3:0] lnk_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lnk_valid_q <= 4'd0;
      lnk_mark    <= 1'b0;
    end else begin
      lnk_valid_q <= {4{go}} & head_part_q;
      lnk_mark    <= go & mark_now;
    end
    if (go) begin
      lnk_user <= head_beat_q[67:48];
      lnk_data <= head_beat_q[47:0];
    end
  end

  assign lnk_valid = lnk_valid_q;
  assign pop       = lnk_valid_q;

  // Wake requests
  logic [3:0] wake;

  always_comb begin
    wake = {4{head_valid_q}} & head_part_q;
    if (in_valid_q) begin
      wake = wake | (4'b0001 << in_beat_q[52:51]);
    end
    for (int i = 0; i < STORE_DEPTH; i++) begin
      if (store_valid_q[i]) begin
        wake = wake | (4'b0001 << store_q[i][52:51]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steer_wake <= 4'd0;
    end else begin
      steer_wake <= wake;
    end
  end

endmodule

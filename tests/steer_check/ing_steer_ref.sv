// Unrestructured ingress steering, kept as the cycle reference for rtl/top/ing_steer.sv.
//
// Same ports and behaviour as the production unit, written the plain way: a FIFO with
// binary pointers whose head is read through the pointer, and the partition, credit
// test, pop and updates all worked out from it in the one cycle. Defining
// STEER_REF_LATE_CREDIT delays the credit return by a cycle, which the check must catch.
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

  // Input slice
  logic        in_valid_q;
  logic [47:0] in_data_q;
  logic [19:0] in_user_q;
  logic        ready_q;

  always_ff @(posedge clk) begin
    in_data_q <= s_axis_ant_tdata;
    in_user_q <= s_axis_ant_tuser[19:0];
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= s_axis_ant_tvalid & ready_q;
    end
  end

  // FIFO
  logic [47:0] fifo_data [8];
  logic [19:0] fifo_user [8];
  logic [2:0]  write_ptr_q;
  logic [2:0]  read_ptr_q;
  logic [3:0]  count_q;
  logic        go;

  always_ff @(posedge clk) begin
    if (in_valid_q) begin
      fifo_data[write_ptr_q] <= in_data_q;
      fifo_user[write_ptr_q] <= in_user_q;
    end
    if (!rst_n) begin
      write_ptr_q <= 3'd0;
      read_ptr_q  <= 3'd0;
      count_q     <= 4'd0;
      ready_q     <= 1'b0;
    end else begin
      if (in_valid_q) begin
        write_ptr_q <= write_ptr_q + 3'd1;
      end
      if (go) begin
        read_ptr_q <= read_ptr_q + 3'd1;
      end
      count_q <= count_q + {3'd0, in_valid_q} - {3'd0, go};
      ready_q <= ({1'b0, count_q} + {4'd0, in_valid_q} + {4'd0, ready_q}) <= 5'd7;
    end
  end

  assign s_axis_ant_tready = ready_q & port_rst_n;

  // Head beat
  logic [47:0] head_data;
  logic [19:0] head_user;
  logic [1:0]  head_part;
  logic        head_opens;
  logic        head_start;

  assign head_data  = fifo_data[read_ptr_q];
  assign head_user  = fifo_user[read_ptr_q];
  assign head_part  = head_user[4:3];
  assign head_opens = (head_user[12:9] == 4'd0) & (head_user[15:13] == 3'd0) & (head_user[1:0] == 2'd0);
  assign head_start = head_opens & (head_user[8:0] == 9'd0);

  // Slot start: a symbol numbered no higher than the beat popped before it, or the
  // first symbol since reset
  logic [3:0] popped_symbol_q;
  logic       popped_any_q;
  logic       head_slot_start;

  assign head_slot_start = head_start & (~popped_any_q | (head_user[19:16] <= popped_symbol_q));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped_symbol_q <= 4'd0;
      popped_any_q    <= 1'b0;
    end else if (go) begin
      popped_symbol_q <= head_user[19:16];
      popped_any_q    <= 1'b1;
    end
  end

  // Credits
  logic [1:0] credit_q [4];
  logic [3:0] credit_back;

`ifdef STEER_REF_LATE_CREDIT
  logic [3:0] credit_late_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_late_q <= 4'd0;
    end else begin
      credit_late_q <= lnk_credit;
    end
  end

  assign credit_back = credit_late_q;
`else
  assign credit_back = lnk_credit;
`endif

  // Dispatch
  assign go = (count_q != 4'd0) & gate_ready[head_part] & (~head_opens | (credit_q[head_part] != 2'd0));

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        credit_q[p] <= 2'd2;
      end else if (go & head_opens & (head_part == p[1:0])) begin
        credit_q[p] <= credit_q[p] + {1'b0, credit_back[p]} - 2'd1;
      end else begin
        credit_q[p] <= credit_q[p] + {1'b0, credit_back[p]};
      end
    end
  end

  // Swap marks
  logic [3:0] mark_pending_q;
  logic       mark;

  assign mark = (swap_armed & head_slot_start) | mark_pending_q[head_part];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_pending_q <= 4'd0;
      swap_marked    <= 1'b0;
    end else begin
      swap_marked <= 1'b0;
      if (go) begin
        if (swap_armed & head_slot_start) begin
          mark_pending_q <= 4'b1110;
        end else if (mark_pending_q[head_part]) begin
          mark_pending_q[head_part] <= 1'b0;
          swap_marked               <= (mark_pending_q & ~(4'b0001 << head_part)) == 4'd0;
        end
      end
    end
  end

  // Link stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lnk_valid <= 4'd0;
      lnk_mark  <= 1'b0;
    end else begin
      lnk_valid <= go ? (4'b0001 << head_part) : 4'd0;
      lnk_mark  <= go & mark;
    end
    if (go) begin
      lnk_data <= head_data;
      lnk_user <= head_user;
    end
  end

  assign pop = lnk_valid;

  // Wake requests
  logic [3:0] wake;

  always_comb begin
    wake = 4'd0;
    if (in_valid_q) begin
      wake[in_user_q[4:3]] = 1'b1;
    end
    for (int i = 0; i < 8; i++) begin
      if (3'(i) - read_ptr_q < count_q[2:0] || count_q[3]) begin
        wake[fifo_user[i][4:3]] = 1'b1;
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
